module me_request_path (
  input  logic clk,
  input  logic core_reset_n,
  input  logic [3:0] spine_reset_n,
  input  logic [7:0] part_ref_request,
  input  logic [7:0] part_cur_request,
  input  logic [7:0] part_cmd_request,
  output logic [7:0] ref_request,
  output logic [7:0] cur_request,
  output logic [7:0] rc_request
);

  // {cmd, cur, ref} of the lower partition, then of the upper, per spine column
  logic [5:0] column_request [4];
  logic [5:0] west_request [4];

  // column k's bits pass one register in each column from k down to 0, so no wire
  // between registers is longer than one column pitch
  for (genvar k = 0; k < 4; k++) begin : g_column
    logic [5:0] stage [k + 1];

    assign column_request[k] = {
      part_cmd_request[2 * k + 1], part_cur_request[2 * k + 1], part_ref_request[2 * k + 1],
      part_cmd_request[2 * k], part_cur_request[2 * k], part_ref_request[2 * k]
    };

    always_ff @(posedge clk) begin
      if (!spine_reset_n[k])
        stage[0] <= '0;
      else
        stage[0] <= column_request[k];
    end

    for (genvar i = 1; i <= k; i++) begin : g_stage
      always_ff @(posedge clk) begin
        if (!spine_reset_n[k - i])
          stage[i] <= '0;
        else
          stage[i] <= stage[i - 1];
      end
    end

    assign west_request[k] = stage[k];
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ref_request <= '0;
      cur_request <= '0;
      rc_request <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ref_request[2 * k] <= west_request[k][0];
        cur_request[2 * k] <= west_request[k][1];
        rc_request[2 * k] <= west_request[k][2];
        ref_request[2 * k + 1] <= west_request[k][3];
        cur_request[2 * k + 1] <= west_request[k][4];
        rc_request[2 * k + 1] <= west_request[k][5];
      end
    end
  end

endmodule
