====================
Ruapehu-ME interface
====================

``me_top`` takes reference and current-CTU pixels from the fetch unit on
two valid/ready streams, CTU commands, refresh updates and bitmap words
from rate control on a 32-bit link, and returns results to mode decision
on a 128-bit stream. Software reaches the register file over a 32-bit
AXI4-Lite port on the register clock. Inside, each ``me_part`` takes all
its input on one 128-bit forward port and sends its results on one 128-bit
result port. Every port is synchronous to ``clk`` except the AXI4-Lite
port, which is on ``clk_reg``, and the two reset inputs, which are
asynchronous.

The search rules, the clocks and resets, and the timing budgets are given
in the Ruapehu-ME specification. This manual gives what is seen at the
ports and registers.

Releases 1.0 to 1.3 have the same ports. Release 1.2 adds the
``REVISION`` register, and its metal-only ECO (metal revision 1) adds a
last-in-band flag to the CTU command, the command word and the result
header. Release 1.3, the 1.2 GHz speed grade, has both in its base. A
field that not every release has names the releases that have it.

Ports of me_top
===============

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz, and 1.2 GHz in release 1.3
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axil_aresetn``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``ref_valid``
     - in
     - 1
     - ``clk``
     - Reference beat valid
   * - ``ref_ready``
     - out
     - 1
     - ``clk``
     - Reference beat taken when high with ``ref_valid``
   * - ``ref_data``
     - in
     - 256
     - ``clk``
     - 32 pixels of one window row
   * - ``ref_part``
     - in
     - 3
     - ``clk``
     - Partition that the beat is for
   * - ``ref_request``
     - out
     - 8
     - ``clk``
     - Bit p: partition p asks for one reference transfer
   * - ``cur_valid``
     - in
     - 1
     - ``clk``
     - Current-CTU beat valid
   * - ``cur_ready``
     - out
     - 1
     - ``clk``
     - Current-CTU beat taken when high with ``cur_valid``
   * - ``cur_data``
     - in
     - 128
     - ``clk``
     - 16 pixels of one CTU row
   * - ``cur_part``
     - in
     - 3
     - ``clk``
     - Partition that the beat is for
   * - ``cur_request``
     - out
     - 8
     - ``clk``
     - Bit p: partition p asks for one current CTU
   * - ``rc_valid``
     - in
     - 1
     - ``clk``
     - Rate-control word valid
   * - ``rc_ready``
     - out
     - 1
     - ``clk``
     - Rate-control word taken when high with ``rc_valid``
   * - ``rc_data``
     - in
     - 32
     - ``clk``
     - Rate-control message word
   * - ``rc_request``
     - out
     - 8
     - ``clk``
     - Bit p: partition p asks for one command transfer
   * - ``md_valid``
     - out
     - 1
     - ``clk``
     - Result beat valid
   * - ``md_ready``
     - in
     - 1
     - ``clk``
     - Mode decision takes the beat
   * - ``md_data``
     - out
     - 128
     - ``clk``
     - Result beat
   * - ``md_last``
     - out
     - 1
     - ``clk``
     - Last (44th) beat of a CTU
   * - ``axil_awvalid``
     - in
     - 1
     - ``clk_reg``
     - Write address valid
   * - ``axil_awready``
     - out
     - 1
     - ``clk_reg``
     - Write address ready
   * - ``axil_awaddr``
     - in
     - 12
     - ``clk_reg``
     - Write byte address, bits [1:0] zero
   * - ``axil_wvalid``
     - in
     - 1
     - ``clk_reg``
     - Write data valid
   * - ``axil_wready``
     - out
     - 1
     - ``clk_reg``
     - Write data ready
   * - ``axil_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``axil_wstrb``
     - in
     - 4
     - ``clk_reg``
     - Byte strobes
   * - ``axil_bvalid``
     - out
     - 1
     - ``clk_reg``
     - Write response valid
   * - ``axil_bready``
     - in
     - 1
     - ``clk_reg``
     - Write response ready
   * - ``axil_bresp``
     - out
     - 2
     - ``clk_reg``
     - Always OKAY (0)
   * - ``axil_arvalid``
     - in
     - 1
     - ``clk_reg``
     - Read address valid
   * - ``axil_arready``
     - out
     - 1
     - ``clk_reg``
     - Read address ready
   * - ``axil_araddr``
     - in
     - 12
     - ``clk_reg``
     - Read byte address, bits [1:0] zero
   * - ``axil_rvalid``
     - out
     - 1
     - ``clk_reg``
     - Read data valid
   * - ``axil_rready``
     - in
     - 1
     - ``clk_reg``
     - Read data ready
   * - ``axil_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data
   * - ``axil_rresp``
     - out
     - 2
     - ``clk_reg``
     - Always OKAY (0)
   * - ``reg_phase``
     - out
     - 1
     - ``clk``
     - High in each core cycle that begins at a ``clk_reg`` edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs. The RTL carries each chain through the
       partitions and their lockup latches, and reads 0 there because the
       partitions' own chains are inserted by the flow, as are the top's
       own flops ahead of each output.

The AXI4-Lite port has no ``axil_awprot`` or ``axil_arprot``. No
combinational path runs from an input to an output. Every output is
driven by a flop, except ``axil_bresp`` and ``axil_rresp``, which are tied
to 0. Every input except the clock, the resets and the scan ports goes
first into a flop, except ``md_ready``, which enters only the flop of
``md_valid`` and the flag that marks a beat as taken, each through one
gate, so that a beat is never held back or sent twice by a late copy of
the ready. Each beat on ``md_`` is followed by at least one cycle with
``md_valid`` low.

Ports of me_part
================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous reset, active low, already synchronized by the top
   * - ``fwd_valid``
     - in
     - 1
     - ``clk``
     - Forward word valid (only the tagged partition sees it)
   * - ``fwd_ready``
     - out
     - 1
     - ``clk``
     - Forward word taken when high with ``fwd_valid``
   * - ``fwd_kind``
     - in
     - 2
     - ``clk``
     - 0 reference word, 1 current word, 2 CTU command, 3 bitmap write
   * - ``fwd_data``
     - in
     - 128
     - ``clk``
     - Forward word
   * - ``fwd_ref_request``
     - out
     - 1
     - ``clk``
     - Asks for one reference transfer
   * - ``fwd_cur_request``
     - out
     - 1
     - ``clk``
     - Asks for one current CTU
   * - ``fwd_cmd_request``
     - out
     - 1
     - ``clk``
     - Asks for one command transfer (bitmap writes and a CTU command)
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result beat taken
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - Result beat
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - Last (44th) beat of a CTU
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs, not read in the RTL
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs, 0 in the RTL

Every input and output of the partition is registered at its pin, except
``res_ready`` and the scan ports. ``fwd_ready`` is a flop output, so the
input stage is a two-entry skid buffer behind the pin register.
``res_ready`` drives the load enables of the ``res_`` output registers
directly.

Handshakes and requests
=======================

A valid/ready port transfers one beat at each rising ``clk`` edge at which
valid and ready are both high. A sender raises valid when it has a beat
and holds valid and data unchanged until the beat transfers. A ready can
be low in any cycle. The block's own outputs (``md_``, ``res_``) follow the
same rule.

Each partition asks for its input through three request bits, which the
top carries to its ports as ``rc_request[p]``, ``cur_request[p]`` and
``ref_request[p]``, registered along the spine. The rules are the same at
both levels:

- each rising edge of a request bit asks for exactly one transfer
- the partition lowers the bit one cycle after the first word of that
  transfer reaches its pin, so at the top the bit falls some cycles after
  the first beat has crossed the port (see below)
- the sender acts on rising edges only, and sends a partition words of a
  kind only within a transfer that has been requested
- within a transfer the sender may pause at will, and transfers to
  different partitions may interleave, each beat carrying its partition

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Request (top, partition)
     - Rises
     - One transfer
   * - ``rc_request[p]``, ``fwd_cmd_request``
     - After reset, and when the previous CTU's fine search has issued its
       last bank read, unless a CTU command already waits in the partition
     - Any number of bitmap writes for partition p, then one CTU command
       for partition p
   * - ``cur_request[p]``, ``fwd_cur_request``
     - After reset, and when the previous CTU's fine search has issued its
       last bank read
     - 256 current words (256 ``cur_`` beats)
   * - ``ref_request[p]``, ``fwd_ref_request``
     - Once the CTU command has been received and no search runs
     - 512 reference words (256 ``ref_`` beats) when the command is not
       first in band, 2,048 words (1,024 beats) when it is

The reference request rises only after the CTU command, so its size is
known from the command's first-in-band flag, and the refill never overlaps
a search. The current CTU can be sent before the command.

At the top every request bit and every forward word passes one register
per spine column, so the latencies depend on the spine column
k = p div 2 of partition p. Without stalls on the forward bus they are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From, to
     - ``clk`` cycles
   * - Partition request flop to the top's request port
     - k + 2
   * - ``ref_`` or ``cur_`` beat at the port to its (first) word at the
       partition pin
     - k + 3
   * - ``rc_`` word that gives a forward word (CTU command or bitmap data)
       to that word at the partition pin
     - k + 4
   * - First ``ref_`` or ``cur_`` beat of a transfer to the fall of its
       request bit at the port
     - 2k + 6
   * - First ``rc_`` word that gives a forward word to the fall of
       ``rc_request[p]``
     - 2k + 7

A sender therefore sees a request bit high for up to 13 cycles after it
has started the transfer, and must not take that for a new request.

Fetch streams
=============

Both fetch streams carry pixels of 8 bits, pixel k of a beat in bits
[8k+7:8k]. ``ref_part`` and ``cur_part`` name the partition p, which codes
the bands b with b mod 8 = p. The fetch unit pads: a position outside the
picture carries the nearest edge pixel.

A ``ref_`` beat holds 32 consecutive pixels of one row of the window of
the CTU (n, b) named by the partition's command, window x from 0 to 255
being picture x 64n - 96 + x and window row w being picture y
64b - 32 + w. A ``cur_`` beat holds 16 pixels of the CTU.

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 40

   * - Transfer
     - Beats
     - Beat number
     - Pixels
   * - Refill (first in band 0)
     - 256
     - 2w + h, w = 0 to 127, h = 0, 1
     - Window row w, window x 192 + 32h to 223 + 32h
   * - Whole window (first in band 1)
     - 1,024
     - 256a + 2w + h, strip a = 0 to 3
     - Window row w, window x 64a + 32h to 64a + 32h + 31
   * - Current CTU
     - 256
     - 4r + s, r = 0 to 63, s = 0 to 3
     - Picture row 64b + r, picture x 64n + 16s to 64n + 16s + 15

A refill is the strip of window columns 12 to 15. A whole window is sent
as the strips of window columns 0 to 3, 4 to 7, 8 to 11 and 12 to 15, in
that order, each as rows 0 to 127.

Rate-control link
=================

Each 32-bit word on ``rc_`` is a message, except the word that follows a
bitmap header, which is its data word. Bits not listed are 0 and are not
read.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - [31:29]
     - Message
     - Fields
   * - 0
     - CTU command
     - [28:26] partition, [15] last in band (release 1.2 after its metal
       ECO and release 1.3, ignored by every other release), [14] first in
       band, [13:8] QP (above 51 taken as 51), [7:0] CTU column n
   * - 1
     - Refresh update
     - [28:26] partition, [15:8] refresh width W in columns, [7:0] refresh
       column R
   * - 2
     - Bitmap header
     - [28:26] partition, [7:0] address (picture column). The next word on
       the link is the data word, whose bits [17:0] are the 18 stripe bits
       (1 is clean) and whose other bits are not read.
   * - 3 to 7
     - Undefined
     - Dropped and counted in ``ERROR_COUNT``

Rate control obeys these rules:

- A command transfer for partition p is sent only after a rising edge of
  ``rc_request[p]``. It holds the bitmap writes for p, if any, and then
  one CTU command for p.
- A bitmap header and its data word are sent as consecutive words on the
  link, with or without idle cycles between them. Otherwise messages for
  different partitions may interleave.
- Refresh updates need no request. An update sent before a command is
  taken by it. The top holds one per partition and puts it into every
  later CTU command of that partition, in link order, until a later
  update replaces it.
- Before a CTU command, every bitmap word that the CTU's copy reads
  (picture columns 4n - 7 to 4n + 10, clamped to 0 and ``PICTURE`` - 1)
  must hold the stripes of that CTU's band. Stripes outside the picture
  carry the value of the nearest stripe inside it. Where the stream's
  width W is less than ``PICTURE``, words W and above carry the stripes of
  word W - 1 (see Register map). Words can be rewritten in any command
  transfer as the refresh proceeds.
- After a core reset, the first transfer to each partition is preceded by
  a refresh update for it, rewrites the bitmap words that its CTU reads,
  and ends with a CTU command that is first in band. The window, the
  previous vector and the held refresh column do not survive the reset.

Rate control sets bit 14 in the command of the first CTU of a band and
bit 15 in the command of the last CTU of the band, as the width of its
stream's picture gives it. The command of a band of one CTU has both bits
set. The block forms neither bit from its own registers.

While ``CONTROL.enable`` is 0, ``rc_ready`` stays low. When software
writes the field, ``rc_ready`` follows ``CONTROL.enable`` one ``clk``
cycle after the write takes effect.

Forward port of me_part
=======================

The top turns each ``ref_`` beat into two reference words (pixels 0 to 15
first, back to back), each ``cur_`` beat into one current word, each CTU
command into a command word, and each bitmap header and data pair into one
bitmap word. Only the partition named by the tag sees ``fwd_valid``. When
words of several kinds are waiting, current words go first, then reference
words, then rate-control words. A partition sees its reference words in
the order of the table above, each 32-pixel row section split into two
words of 16 pixels.

Reference and current words (kinds 0 and 1) hold 16 pixels, pixel k in
bits [8k+7:8k]. A bitmap word (kind 3) holds the address in [7:0] and the
18 stripe bits in [49:32], other bits 0. A CTU command word (kind 2)
holds:

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - Bits
     - Field
     - Source at the top
   * - [7:0]
     - CTU column n
     - CTU command [7:0]
   * - [8]
     - First in band
     - CTU command [14]
   * - [9]
     - Last in band
     - CTU command [15] in release 1.2 after its metal ECO and in release
       1.3, 0 in every other release
   * - [21:16]
     - QP
     - CTU command [13:8], above 51 taken as 51
   * - [44:32]
     - lambda16
     - Formed from QP as the specification gives
   * - [55:48]
     - Refresh column R
     - Held refresh update of the partition
   * - [63:56]
     - Refresh width W
     - Held refresh update of the partition
   * - [71:64]
     - Penalty distance D (pixels)
     - ``PENALTY[7:0]``
   * - [87:72]
     - Penalty cost
     - ``PENALTY[31:16]``
   * - [88]
     - Early-termination enable
     - ``CONTROL[1]``
   * - [103:96]
     - Picture width in columns
     - ``PICTURE[7:0]``
   * - Others
     - 0
     -

The configuration fields are those of the register file when the top forms
the command. The partition uses every field of a command for that CTU
alone.

Results
=======

A partition sends 44 beats per CTU on ``res_``, with ``res_last`` on the
44th, and sends its CTUs in the order of their commands. It sends at most
one beat every two cycles. Beat 0 is the header:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Header field
   * - [7:0]
     - CTU column n
   * - [13:8]
     - QP as taken (at most 51)
   * - [16]
     - First in band
   * - [17]
     - No valid vector: no block result of the CTU is valid
   * - [18]
     - Last in band (release 1.2 after its metal ECO and release 1.3, 0 in
       every other release)
   * - [127:125]
     - Partition p. 0 on ``res_``, written by the top on ``md_``.
   * - Others
     - 0

Beat m (1 to 43) holds block 2(m - 1) in [63:0] and block 2(m - 1) + 1 in
[127:64]. Beat 43 holds block 84 in [63:0], and its high half is 0. Blocks
are numbered as the specification gives (0 is 64x64, 1 to 4 are 32x32, 5
to 20 are 16x16, 21 to 84 are 8x8, each size in raster order). A block
result holds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Block field
   * - [31:0]
     - Cost, 21 bits used, zero extended
   * - [39:32]
     - dx, signed, full pixels
   * - [47:40]
     - dy, signed, full pixels
   * - [48]
     - Valid
   * - [63:49]
     - 0

The first-in-band and last-in-band bits, the column and the QP of a
header are those of the CTU's own command, whenever the command of the
next CTU arrives.

An invalid block result is all zero.

On ``md_`` the results of one CTU are 44 contiguous beats with ``md_last``
on the 44th, and the header carries the partition in [127:125]. The top
writes only those three bits, and every other bit of the header, [18]
included, reaches ``md_`` as the partition sent it. The result
chain moves whole CTUs, so beats of two CTUs never interleave. Its slices
pass one beat every two cycles, so ``md_valid`` is low in at least every
other cycle and a CTU takes at least 88 cycles on ``md_``. CTUs of one
partition leave in order. CTUs of different partitions leave in an order
set by the round-robin slices of the chain, which mode decision must not
assume.

Register port
=============

Register clock phase
--------------------

``clk_reg`` runs at half the core clock, with its rising edges on every
other rising edge of ``clk``. ``reg_phase`` is a flop output on ``clk``
that is high in each core cycle that begins at a ``clk_reg`` edge. An
AXI4-Lite master on ``clk`` registers ``reg_phase`` and acts only at the
``clk`` edges at which its registered copy is 1, which are exactly the
``clk_reg`` edges. At those edges it changes its ``axil_`` outputs and
samples the block's. It holds its outputs for the two core cycles to the
next such edge.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Core cycle beginning at edge
     - E0
     - E1
     - E2
     - E3
   * - ``clk_reg`` edge at E
     - yes
     - no
     - yes
     - no
   * - ``reg_phase`` in the cycle
     - 1
     - 0
     - 1
     - 0
   * - Master's copy in the cycle
     - 0
     - 1
     - 0
     - 1

The master acts at E2 because its copy is 1 in the cycle that ends there.
A master that acted at every core edge would sample the block's outputs
too early for the 910 ps budget and count one ready as two handshakes.
While both resets are asserted, ``clk_reg`` runs at the ``clk`` rate and
``reg_phase`` is high in every cycle. The AXI4-Lite port is in reset then.

AXI4-Lite behaviour
-------------------

- The slave takes AW and W together. ``axil_awready`` and
  ``axil_wready`` are one signal, high for exactly one ``clk_reg`` cycle,
  and rise only after both valids have been seen high at one edge.
- One write and one read are outstanding at most. A new write is not taken
  until the previous B has been taken, and a new read not until the
  previous R has been taken. Reads and writes run independently.
- Every response is OKAY. An unmapped address reads 0 and ignores writes.
  A write to a read-only register is ignored.
- Byte strobes are honoured on read-write registers. Bits not listed in
  the map read 0 and ignore writes.
- Addresses are byte addresses of 32-bit words. Address bits [1:0] are
  not decoded, and a master must keep them at 0.

Counted in ``clk_reg`` edges, from edge n at which the block first samples
the valids of an idle channel high:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Event
     - ``clk_reg`` edge
   * - AW and W handshake (write), or AR handshake (read)
     - n + 1
   * - Write takes effect and ``axil_bvalid`` rises, or ``axil_rvalid``
       rises with ``axil_rdata``
     - n + 2
   * - B or R handshake
     - b, the first edge from n + 3 with the ready high
   * - Next handshake on the same channel, at the earliest
     - b + 2

With the readies of the master held high, a channel completes one
transaction every four ``clk_reg`` cycles. A read returns the register as
it stands in the cycle after its AR handshake, so a read whose handshake
falls on the same edge as a write's returns the value before the write,
and one at a later edge the value after it. A status counter is sampled
at the edge at which ``axil_rvalid`` rises.

Register map
------------

Configuration registers are in the register domain and reset by
``axil_aresetn``. Status counters are 32 bits wide, live in the core
domain, are reset to 0 by ``rst_n`` and wrap.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 44 14

   * - Address
     - Register
     - Access
     - Fields
     - Reset value
   * - 0x000
     - ``CONTROL``
     - RW
     - [0] enable (reset 0), which gates ``rc_ready`` (see Rate-control
       link). [1] early-termination enable (reset 1).
     - 0x0000_0002
   * - 0x004
     - ``PENALTY``
     - RW
     - [7:0] penalty distance in pixels (reset 16). [31:16] penalty cost
       (reset 256).
     - 0x0100_0010
   * - 0x008
     - ``PICTURE``
     - RW
     - [7:0] picture width in 16-pixel columns (reset 240)
     - 0x0000_00F0
   * - 0x010
     - ``CTU_COUNT``
     - RO
     - CTUs whose last beat has left on ``md_``. A CTU is counted two
       ``clk`` cycles after its ``md_last`` handshake.
     - 0
   * - 0x014
     - ``REJECTED_COUNT``
     - RO
     - CTUs that have left on ``md_`` with no valid vector. A CTU is
       counted two ``clk`` cycles after its ``md_last`` handshake.
     - 0
   * - 0x018
     - ``ERROR_COUNT``
     - RO
     - Undefined rate-control messages taken on ``rc_``. A message is
       counted one ``clk`` cycle after the rate-control decoder takes it
       from its input buffer. That is two cycles after its handshake on
       ``rc_`` when no decoded word waits. While decoded command and
       bitmap words wait for the forward bus behind current and reference
       words, the count waits with them, for as long as those words hold
       the bus. That can be thousands of cycles while several partitions
       load at once.
     - 0
   * - 0x020 + 4p
     - ``PART_CTU_COUNT[p]``, p = 0 to 7
     - RO
     - CTUs of partition p whose last beat has left on ``md_``. A CTU is
       counted two ``clk`` cycles after its ``md_last`` handshake.
     - 0
   * - 0x044
     - ``REVISION``, releases 1.2 and 1.3
     - RO
     - [23:16] major number (1). [15:8] minor number (2 in release 1.2, 3
       in release 1.3). [7:0] metal revision, which is 0 in the base of
       release 1.2, 1 after its metal ECO and 0 in release 1.3.
     - 0x0001_0200 in release 1.2, after the ECO 0x0001_0201.
       0x0001_0300 in release 1.3.

A configuration write is taken by the CTU commands that the top forms
after it (see Meeting requests). A CTU whose command the top has formed
keeps the values of that command.

``PICTURE`` holds one width for every partition, and every partition
clamps its bitmap columns to it. Streams of different widths can be coded
at once only when ``PICTURE`` holds the widest width and rate control
writes, for each narrower stream of width W, bitmap words W to W + 6 of
the partitions that code it with the stripes of word W - 1. Otherwise they
cannot. W + 6 is the last word that the stream's last CTU reads when W is
a multiple of four, and for other widths the words run to 4n + 10 of the
last CTU n. The rule holds in releases 1.0 to 1.3. The last-in-band
bit of the CTU command does not depend on ``PICTURE``.

``REVISION`` is a constant. It reads the same value after every reset,
and a write to it is completed with OKAY and changes nothing. 0x00C and
0x01C are unmapped in every release, and 0x044 in releases 1.0 and 1.1.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. While
the core domain is in reset, ``ref_ready``, ``cur_ready``, ``rc_ready``,
the three request outputs and ``md_valid`` are low, and in a partition
``fwd_ready``, its requests and ``res_valid`` are low. While the register
domain is in reset, ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid`` and ``axil_rvalid`` are low. Minimum reset lengths are
given in the specification.

Each reset input is synchronized, and the core reset reaches the
partitions through one register per spine column and the partition's pin
register. Edges below are counted from edge 0, the first edge of the
reset's own clock that samples the input at its new level, which is the
first or second edge after the input changes. k = p div 2 is the spine
column of partition p.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Outputs
     - Low from edge (assertion)
     - Active from edge (release)
   * - ``ref_ready``, ``cur_ready``, ``rc_ready``, ``md_valid``
     - 2
     - 2 (``rc_ready`` only while ``CONTROL.enable`` is 1)
   * - ``ref_request[p]``, ``cur_request[p]``, ``rc_request[p]``
     - 2
     - 6 + 2k (``cur_request[p]`` and ``rc_request[p]`` rise)
   * - Partition p's ``fwd_ready``, requests and ``res_valid``
     - 4 + k
     - 4 + k
   * - ``axil_`` readies and valids (``clk_reg`` edges)
     - 2
     - 2

- **Assertion.** A beat offered in the cycle the reset input falls, or in
  the cycles before the logic enters reset, may or may not be taken. Every
  transfer in progress is lost. After the reset, the fetch unit and rate
  control start again at the next rising edges of the request bits, and
  mode decision drops a CTU whose ``md_last`` had not arrived. An AXI4-Lite
  master drops any transaction without a response, and the configuration
  holds its reset values whatever write was in flight.
- **Release.** The request bits rise when the logic behind them leaves
  reset, asking for the first command transfer and the first current CTU
  of each partition. A sender that acts in the first cycle after it sees
  such an edge has its beat taken as soon as the ready is high, and no beat
  offered after the reset has ended is lost. An AXI4-Lite request
  presented at the first ``clk_reg`` edge after ``axil_aresetn`` rises waits
  for the readies and is served.

A core reset alone leaves the AXI4-Lite port and the configuration
working. A register reset alone leaves the streams and results running,
but it returns ``CONTROL.enable`` to 0, so the rate-control link waits
until software sets it again.

Meeting requests
================

Where two requests can meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that can meet
     - Outcome
   * - Refill or current-CTU write against a search read of the same SRAM
     - Cannot meet. Reference and current words are written only while no
       search runs.
   * - Bitmap write against a rejection read
     - Cannot meet. Rejection reads the copy taken at CTU start, so a write
       during a search takes effect at the next CTU. A write that reaches
       the partition while the copy is being loaded waits at the head of
       its input buffer until the 18 reads are done, and is in the next
       copy. The copy starts at a time that the ports do not show, so a
       write sent near a CTU start may or may not be in that CTU's copy
       (the order is free). It is in every later one.
   * - Two bitmap writes to one address
     - They are written in link order and the later one stays.
   * - CTU command for the next CTU before the current CTU's header is
       sent
     - The header carries the flags, column and QP of the current CTU's
       own command. The next command is kept for the next CTU.
   * - Configuration write during a CTU
     - Taken by the next CTU command that the top forms. A write and a
       command formed in the same cycle may go either way (the order is
       free). A command takes the values that the registers hold when the
       top forms it. That is at its handshake on ``rc_`` or later, while
       forward words wait, and at the latest before its partition's
       ``ref_request`` rises for it.
   * - Refresh update and CTU command of one partition
     - Link order. An update before the command is taken by it, an update
       after it from the next command on.
   * - AXI4-Lite write and read of one register with their handshakes at
       the same ``clk_reg`` edge
     - The read returns the value before the write.
   * - AXI4-Lite read of a status counter as it counts
     - The read returns the count before or after the event (the order is
       free).
   * - Results of two partitions ready together
     - Each chain slice grants round-robin per CTU between its two
       partitions and the stream from the east. Whole CTUs leave in turn,
       and the order between partitions is free.
   * - Beats waiting on both fetch streams and the link
     - Current words first, then reference words, then rate-control words.
       A reference beat's two words leave back to back.
   * - Request bits of several partitions rising together
     - Each edge asks for one transfer. The sender serves them in any
       order, or interleaves them by partition (the order is free).
   * - Stream beat in the cycle a reset asserts
     - May or may not be taken. The sender starts its traffic again after
       the reset.
   * - Stream beat in the cycle a reset ends
     - Waits with the ready low until the logic is out of reset, then is
       taken. It must belong to a transfer requested after the reset.
   * - Bitmap write that was not requested
     - Taken at once, and seen by the next copy. The running CTU is not
       affected.
   * - CTU command that was not requested, none pending
     - Kept as the command of the next CTU. The running CTU is not
       affected, and the partition does not request that command again.
   * - CTU command that was not requested, one pending
     - Waits with ``fwd_ready`` low until the pending command is used,
       which stalls the forward bus for every partition. The words of the
       pending CTU then queue behind it, so unless all of them have
       already arrived, the bus stays stalled until a core reset.
   * - Reference or current word that was not requested
     - Written as the next word of its kind. During a search it first
       waits with ``fwd_ready`` low until the search ends, stalling the
       forward bus for every partition. The running search is never
       affected, but the next CTU's results and that partition's request
       bits are undefined until the partition is reset.

The outcomes for words that were not requested hold at the ports of
``me_top`` as at those of ``me_part``, since the top passes every word to
the partition that it names.
