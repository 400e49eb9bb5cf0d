module me_lambda (
  input  logic [5:0] qp,
  output logic [12:0] lambda
);

  // 16 x 2^(qp / 6), formed as in "Table-based exponential and hyperbolic functions",
  // section "Preview of hybrid model algorithm". The quotient qp div 6 is a shift and the
  // remainder indexes a table of round(16 x 2^(r / 6)). qp is at most 51.
  logic [3:0] quotient;
  logic [2:0] remainder;
  logic [4:0] mantissa;

  always_comb begin
    quotient = 4'(qp / 6'd6);
    remainder = 3'(qp % 6'd6);
    case (remainder)
      3'd0: mantissa = 5'd16;
      3'd1: mantissa = 5'd18;
      3'd2: mantissa = 5'd20;
      3'd3: mantissa = 5'd23;
      3'd4: mantissa = 5'd25;
      default: mantissa = 5'd29;
    endcase
    lambda = 13'(mantissa) << quotient;
  end

endmodule
