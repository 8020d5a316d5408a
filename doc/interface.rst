=====================
Yotei-RDC interface
=====================

This is what is seen at the ports and registers of ``yotei_top`` and
``yotei_eq``. The function behind it is in the Yotei-RDC specification.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``aclk``
     - in
     - 1
     -
     - register port clock, clk divided by 2, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, low active, at least four clk cycles
   * - ``aresetn``
     - in
     - 1
     - aclk
     - register port reset, low active, at least two aclk cycles
   * - ``smp_data``
     - in
     - 64
     - clk
     - four lanes of two signed 8-bit samples
   * - ``smp_phase``
     - in
     - 2
     - clk
     - cycle of the group, 0 to 3
   * - ``smp_valid``
     - in
     - 1
     - clk
     - sample bus valid
   * - ``det_data``
     - out
     - 48
     - clk
     - four 12-bit lanes {valid, tag[1:0], decision, sample[7:0]}
   * - ``servo_pos``
     - in
     - 16
     - clk
     - lateral position, unsigned
   * - ``servo_valid``
     - in
     - 1
     - clk
     - servo_pos is taken in this cycle
   * - ``s_axi_awaddr``, ``s_axi_awprot``, ``s_axi_awvalid``, ``s_axi_awready``
     - 
     - 12, 3, 1, 1
     - aclk
     - AXI4-Lite write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     -
     - 32, 4, 1, 1
     - aclk
     - AXI4-Lite write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     -
     - 2, 1, 1
     - aclk
     - AXI4-Lite write response
   * - ``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_arvalid``, ``s_axi_arready``
     -
     - 12, 3, 1, 1
     - aclk
     - AXI4-Lite read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     -
     - 32, 2, 1, 1
     - aclk
     - AXI4-Lite read data
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - tck
     - test access port
   * - ``tdo``
     - out
     - 1
     - tck
     - test data out, changes on the falling edge of tck
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: scan clocks, reset bypass, macros disabled
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable
   * - ``scan_clk_top``, ``scan_clk_eq0`` .. ``scan_clk_eq3``
     - in
     - 1 each
     -
     - scan clocks of the five groups
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - group's scan clock
     - bits 8g to 8g+7 are group g's chains (g = 0 top, g = p+1 ``u_eq``\ p)

Scan inputs of groups 1 to 4 (bits 8 to 39) are registered at the top by
one head flop each on the group's clock, which is the first flop of the
chain, so those chains are one flop longer than the partition's own. Every
``scan_in`` may change at the group's clock edge and is stable a quarter of
the group's period after it (5.0 ns in shift, 1.818 ns in the functional
modes), and every ``scan_out`` is valid a quarter period before the next
edge, both counted from the group's mean clock arrival at its registers.

All ``s_axi`` inputs are registered on aclk at the port and all ``s_axi``
outputs come straight from aclk flops. ``smp_*`` and ``servo_*`` are
registered on clk at the port, and ``det_data`` comes straight from clk
flops. ``s_axi_awprot``, ``s_axi_arprot`` and ``s_axi_wstrb`` are ignored:
every write writes the whole register.

Partition ports
===============

All partition ports are on clk and registered inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, or the group's scan clock in scan mode
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top, low active
   * - ``in_data``
     - in
     - 16
     - reader pair: row 0 in 7..0, row 1 in 15..8
   * - ``in_valid``
     - in
     - 1
     - in_data, in_frame and in_bin are valid
   * - ``in_frame``
     - in
     - 1
     - first sample of a frame (A0)
   * - ``in_bin``
     - in
     - 6
     - offset bin of the sample's track
   * - ``out_data``
     - out
     - 12
     - detector-bus lane {valid, tag[1:0], decision, sample[7:0]}
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request
   * - ``cfg_we``
     - in
     - 1
     - write
   * - ``cfg_addr``
     - in
     - 13
     - register or weight address
   * - ``cfg_wdata``
     - in
     - 12
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle completion
   * - ``cfg_rdata``
     - out
     - 12
     - read data, valid with cfg_ack
   * - ``cfg_drained``
     - out
     - 1
     - enable low and no frame or write-back in flight
   * - ``mbist_start``
     - in
     - 1
     - one-cycle start
   * - ``mbist_done``
     - out
     - 1
     - run finished, held until the next start
   * - ``mbist_fail``
     - out
     - 1
     - sticky fail of the last run
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - eight chains

Configuration bus
-----------------

The top issues at most one request at a time to a partition and waits for
its ``cfg_ack`` before the next. ``cfg_ack`` follows ``cfg_req`` by at
least two cycles. Parameter writes go to all four partitions at once (the
top raises all four ``cfg_req``). Weight accesses go to one partition and
are issued only while the channel is idle and MBIST is not busy, so the
bank has no other request.

.. list-table::
   :header-rows: 1

   * - cfg_addr
     - name
     - bits
   * - 0x0000
     - CTRL
     - 0 ENABLE, 1 ADAPT_EN, 2 LOOP_EN
   * - 0x0001
     - TARGET
     - 6..0
   * - 0x0002
     - LMS_SHIFT
     - 3..0
   * - 0x0003
     - KP_SHIFT
     - 4..0
   * - 0x0004
     - KI_SHIFT
     - 4..0
   * - 0x1000 + {track[1:0], bin[5:0], tap[3:0]}
     - weight
     - 11..0. Tap i is weight i of the coefficient word, so row 0 is at
       taps 0 to TAPS - 1 and row 1 at TAPS to 2 x TAPS - 1. The other taps
       read 0 and ignore writes.

A weight write changes only that weight, through the macro's bit mask.

Registers
=========

The AXI4-Lite port has a 12-bit byte address and 32-bit registers on
4-byte boundaries. Address bits 1..0 are ignored, so a write to 0x013
writes TARGET. Every accepted transfer gets exactly one response.
Unmapped addresses, writes to read-only registers and refused writes answer
SLVERR and change nothing. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x000
     - ID
     - RO
     - 0x5954_0100
   * - 0x004
     - CTRL
     - RW
     - 0 ENABLE, 1 LEAD_ROW, 2 ADAPT_EN, 3 LOOP_EN
   * - 0x008
     - DELAY
     - RW
     - 7..0 D, sample times
   * - 0x00C
     - STATUS
     - RO
     - 0 IDLE, 1 DRAINED, 2 FILLED, 3 MBIST_BUSY, 4 ALARM (OR of MSE_ALARM)
   * - 0x010
     - TARGET
     - RW
     - 6..0
   * - 0x014
     - LMS_SHIFT
     - RW
     - 3..0
   * - 0x018
     - LOOP
     - RW
     - 4..0 KP_SHIFT, 12..8 KI_SHIFT
   * - 0x01C
     - BIN_SHIFT
     - RW
     - 3..0
   * - 0x020
     - MSE_WINDOW
     - RW
     - 3..0 W
   * - 0x024
     - MBIST_CTRL
     - WO
     - 0 START
   * - 0x028
     - MBIST_STATUS
     - RO
     - 0 DONE, 1 FAIL, 13..8 fail map (0, 1 delay-line macros, 2 + p partition p)
   * - 0x030
     - WIN_ADDR
     - RW
     - 3..0 tap, 9..4 bin, 11..10 track, 13..12 partition
   * - 0x034
     - WIN_DATA
     - RW
     - 11..0 weight at WIN_ADDR, read sign-extended
   * - 0x038
     - MSE_LIMIT
     - RW
     - 15..0 L, mean square error per sample
   * - 0x03C
     - MSE_ALARM
     - RW1C
     - 15..0, bit t for track t (the track of MSE[t])
   * - 0x100 + 4t
     - CAL[t]
     - RW
     - 15..0 calibration of track t, signed
   * - 0x200 + 4t
     - MSE[t]
     - RO
     - 31..0 published error sum of track t

The channel is idle when ENABLE is low, every partition reports
``cfg_drained``, and the delay line has finished its last group. The delay
line's quiet flag is registered in the register file, so IDLE rises one
clk cycle after the line falls quiet; it never reads high while the line
is busy, since nothing starts the line while ENABLE is low. DRAINED
(STATUS bit 1) is high when every partition reports ``cfg_drained``.
FILLED (STATUS bit 2) is high once D + 1 groups have been written since
ENABLE rose, so that groups are forwarded to the partitions, and is 0
while ENABLE is low. The following are refused with SLVERR and change
nothing:

* a write of DELAY, or of CTRL that changes LEAD_ROW, while the channel is
  not idle or MBIST is busy;
* a write of CTRL that sets ENABLE while MBIST is busy;
* a read or write of WIN_DATA while the channel is not idle or MBIST is
  busy, or with a tap above 2 x TAPS - 1;
* a write of MBIST_CTRL.START while the channel is not idle or MBIST is
  busy.

TARGET, LMS_SHIFT, LOOP, BIN_SHIFT, MSE_WINDOW and CAL can be written at any
time and take effect within a few cycles. MSE_LIMIT and MSE_ALARM can be
read and written at any time, and their timing is given in section MSE
alarm.

Every read-write register resets to 0 on ``rst_n``. MBIST_CTRL reads 0.
MSE_ALARM is write-one-to-clear: a 1 in bit t of the written data clears
bit t, and a 0 leaves it as it is.

MSE_LIMIT, MSE_ALARM and STATUS bit 4 are new in release 2.0. Release 1.0
answers every read and write at 0x038 and 0x03C with SLVERR and reads 0 in
STATUS bit 4, so firmware can tell the two releases apart by a read of
MSE_LIMIT.

Ordering
========

The slave serves one transfer at a time. When a write (address and data)
and a read are both waiting in the same aclk cycle, the write is served
first and the read returns the register as the write left it. That is the
written value for every register except MSE_ALARM, whose case is given in
section MSE alarm. Window accesses, parameter
broadcasts and MBIST starts are taken by the register file one at a time,
and a start from the test access port is taken only in a cycle in which no
register access is arriving or outstanding. A write that disables the
channel is answered once the delay line has forwarded its last group, so a
window access issued after that response sees the channel idle as soon as
the partitions have finished their last write-back.

MSE alarm
=========

Bit t of MSE_ALARM is set when track t publishes a sum S in ``MSE[t]``
with S > L x 2^W + 2^W - 1, that is floor(S / 2^W) > L, while L is not
zero (L = MSE_LIMIT, W = MSE_WINDOW). The comparison is made on the clk
edge after the publish, and the bit is set on that edge. Every published
sum is compared exactly once. STATUS.ALARM is high while any bit of
MSE_ALARM is set. With L at 0 no bit is set. The Yotei-RDC specification
(section MSE alarm) gives worked thresholds.

Only ``s_axi_wdata[15:0]`` reach the register file. A write of bits 31..16
of MSE_LIMIT is therefore ignored, and those bits read 0, as do bits 31..16
of MSE_ALARM.

Where requests meet on these registers, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a publish over the threshold sets bit t on the clk edge on which a
       write of MSE_ALARM with bit t at 1 clears it
     - bit t is set after the edge: the set wins, because it is a new
       event
   * - a write and a read of MSE_ALARM waiting in the same aclk cycle
     - the write is served first, and the read returns MSE_ALARM after the
       write. A cleared bit reads 0 unless a publish of its track set it
       again, on the write's edge or in the clk cycles before the read is
       served. With MSE_ALARM at 0x0001, a write of 0x0001 and a read
       return 0x0000, or 0x0001 if track 0 published over the threshold
       in that time.
   * - a write of MSE_LIMIT or MSE_WINDOW on the clk edge of a comparison
     - the comparison uses L and W as they stood before that edge, and the
       written value applies from the next comparison
   * - a write of MSE_WINDOW in the middle of a track's window
     - the track's next published sum covers every sample since its window
       began, which in general is neither 2^W of the old nor of the new W,
       and it is compared as it is, against the threshold of its
       comparison edge. For example, with W changed from 10 to 4 after 600
       samples of a track, the next sample of that track publishes the sum
       of 601 samples against the threshold for W = 4. Firmware should
       clear MSE_ALARM once every track has published one full window at
       the new W.

Each reset or clear alone does the following to the two registers.

.. list-table::
   :header-rows: 1

   * - event
     - MSE_LIMIT and MSE_ALARM
   * - ``rst_n``
     - both cleared to 0, and a comparison pending at the reset is dropped
   * - ``aresetn``
     - both kept, and comparisons go on. A write of either register in
       flight when the reset arrives may or may not take effect, since its
       response is discarded, so firmware reads the register back.
   * - a write of CTRL.ENABLE to 0
     - both kept. Sums published while the channel drains are compared.
   * - the monitors' clear when the channel is enabled
     - both kept. ``MSE[t]`` holds its last sum, and the next comparison
       of track t follows its next publish.

Test access port
================

The instruction register has four bits and captures 0001. The data
registers are selected as follows.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1595_4001, selected after Test-Logic-Reset
   * - MBIST_START
     - 1000
     - one-bit bypass; while this instruction is current and the controller
       is in Run-Test/Idle, the start request is high
   * - MBIST_STATUS
     - 1001
     - 8 bits captured in Capture-DR: fail map in 7..2, FAIL in 1, DONE in 0
   * - BYPASS
     - 1111 and every other code
     - one bit

``tdo`` changes on the falling edge of ``tck`` and is 0 outside Shift-IR and
Shift-DR.
