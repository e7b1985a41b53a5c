.. ============================================================================
.. interface.rst : ink_renderer ports, packets and registers
.. ============================================================================

======================
ink_renderer interface
======================

1 Ports
=======

ink_renderer has four functional interfaces (pen stream, base pixels, drive
codes, TAP), a scan interface and the supply taps. The ports are listed
below. The resets are active low and asserted asynchronously.

================  ===  =====  ========  =========================================================
Port              Dir  Width  Clock     Meaning
================  ===  =====  ========  =========================================================
core_clk          in   1                core clock, 116 MHz
core_rst_n        in   1      async     core domain reset
pen_clk           in   1                pen stream clock, 50 MHz
pen_rst_n         in   1      async     pen domain reset
pen_valid         in   1      pen_clk   packet valid
pen_ready         out  1      pen_clk   packet taken when pen_valid and pen_ready are high at a
                                        rising pen_clk edge
pen_data          in   64     pen_clk   packet
pix_valid         in   1      core_clk  pixel pair valid
pix_sof           in   1      core_clk  first pair of a frame (also the first of a line)
pix_sol           in   1      core_clk  first pair of a line
pix_level         in   8      core_clk  base levels, pixel 0 in [3:0], pixel 1 in [7:4]
pix_code          in   4      core_clk  display pipeline drive codes, pixel 0 in [1:0]
drv_valid         out  1      core_clk  pix_valid delayed 7 cycles
drv_sof           out  1      core_clk  pix_sof delayed 7 cycles
drv_sol           out  1      core_clk  pix_sol delayed 7 cycles
drv_code          out  4      core_clk  drive codes, pixel 0 in [1:0]
tck               in   1                JTAG clock, 20 MHz
tms               in   1      tck       JTAG mode select
tdi               in   1      tck       JTAG data in
trst_n            in   1      async     TAP reset
tdo               out  1      tck       JTAG data out, from a rising-edge register
test_mode         in   1      static    1 in scan shift and capture
scan_en           in   1                scan shift enable
scan_in           in   8                chain inputs, chains 0 to 6 on core_clk, 7 on pen_clk
scan_out          out  8                chain outputs
VDD, VSS          io                    five taps each on TopMetal1, south and west edges
================  ===  =====  ========  =========================================================

scan_out is tied low in the RTL and connected when the flow stitches the
chains. test_mode and scan_en must be 0 in functional operation.

2 Pixel stream
==============

2.1 Timing
----------

A pair sampled at rising core_clk edge n is driven on drv_* from the output
register loaded at edge n+7, and is stable from edge n+7 to edge n+8.
drv_valid, drv_sof and drv_sol are pix_valid, pix_sof and pix_sol delayed by
exactly seven registers. drv_code is pix_code delayed seven cycles, except for
window pixels that the ink path overrides. Pairs with pix_valid low pass
through unchanged and are not counted in the raster.

The raster position is counted from the pairs with pix_valid high. The pair
with pix_sof is panel pixels (0, 0) and (1, 0). pix_sol may have either value
on the pix_sof pair and is ignored there. Each pix_sol starts a new
line at x = 0, and each further valid pair advances x by two. Panel pixel (X,
Y) is window pixel (X - x0, Y - y0) when x0 <= X < x0 + 256 and y0 <= Y < y0 +
128, with (x0, y0) the current origin. x0 is even, so both pixels of a pair
are in the window or neither is.

2.2 Drive codes
---------------

The drive codes act on the panel as follows. The testbench's panel model
applies one code per pixel per frame. Level 15 is black (full ink) and 0 is
white.

====  ====================  =======================================
Code  Name                  Level after the frame
====  ====================  =======================================
00    no drive              unchanged
01    lighten one level     level - 1, not below 0
10    darken one level      level + 1, not above 15
11    black reset           15
====  ====================  =======================================

Which code a window pixel drives is set by the pixel-state rules of the
specification (section 4.2). All other pixels drive pix_code.

2.3 Window visits
-----------------

Window pixels are visited only while the scan engine is armed. It is armed
at a valid pix_sof pair with window_enable set and no window clear running,
and disarmed when the window is disabled or a clear starts. The origin is
latched at each valid pix_sof pair. A window line is visited only when at
least seven cycles pass between the last window pair of the line (or frame)
before and its first window pair. In the frame in which the engine is armed,
the first window line's gap is counted from the pix_sof pair. Blanking cycles
and pairs outside the window both count. A line with a shorter gap drives pix_code and
its pixels keep their state.

3 Pen stream
============

3.1 Handshake
-------------

A packet is taken at a rising pen_clk edge with pen_valid and pen_ready
high. The FIFO holds eight packets. pen_ready is low while the FIFO is full,
while pen_rst_n is low, and while the pen side sees the core domain in
reset. Packets are processed strictly in the order they are taken.

3.2 Packets
-----------

Bits [63:62] of pen_data give the packet kind.

========  ================  ====================================================
[63:62]   Kind              Handling
========  ================  ====================================================
00        sample            drawn, or a pen lift when contact is 0
01        register write    written to the register at the given address
10        command           performed if the opcode is known
11        reserved          dropped, flags bad_packet
========  ================  ====================================================

A sample has the following fields. Other bits must be 0 and are ignored.

========  ==========  ==============================================================
Bits      Field       Format
========  ==========  ==============================================================
[15:0]    x           panel pixels, unsigned 12.4 fixed point
[31:16]   y           panel pixels, unsigned 12.4 fixed point
[41:32]   pressure    unsigned, 10 bits
[61]      contact     1 when the pen touches, 0 for a pen lift
========  ==========  ==============================================================

A pen lift is not drawn. The first contact sample after reset, after a pen
lift or after a window clear is the first sample of a stroke and is drawn as
a zero-length capsule.

A register write carries the register address in [55:48] and the data in
[31:0]. A command carries its opcode in [3:0]. Opcode 0x1 is a window clear,
and any other opcode is dropped and flags bad_packet. Their other bits, and
data bits outside a register's fields, are ignored.

A register write or command is not performed before every earlier sample
has left ink_filter, and the filter uses the configuration as it stands when
it accepts a sample. A WAVE_DATA write or window clear holds all later
packets until it is done.

4 Registers
===========

4.1 Configuration registers
---------------------------

The configuration registers are written in band with register-write
packets and are reset by core_rst_n. They cannot be read back, but their
effects show in INK_STATUS.

===========  ============  ============================  ===========  ==============================================
Address      Name          Bits                          Reset        Meaning
===========  ============  ============================  ===========  ==============================================
0x00         CTRL          [0] window_enable,            0            window_enable is refused (stays 0, flags
                           [3:1] filter_shift                         enable_refused) unless table_valid and
                                                                      window_valid are set and no BIST runs.
                                                                      filter_shift is written in either case.
0x01         WIN_ORIGIN    [11:0] x0, [27:16] y0         0, 0         pending origin, applied at the start of the
                                                                      next window clear
0x02         PANEL_SIZE    [11:0] width, [27:16] height  1872, 1404   used only for the origin check
0x03         WAVE_ADDR     [7:0]                         0            next waveform table address, restarts the
                                                                      table-write count, as core reset and a BIST
                                                                      run do
0x04         WAVE_DATA     [31:0]                                     writes both table copies at WAVE_ADDR, then
                                                                      WAVE_ADDR increments and wraps
0x05         STATUS_CLEAR  [7:5]                                      a 1 clears the matching sticky flag of
                                                                      INK_STATUS
0x10-0x1F    CURVE0-15     [7:0]                         0x10 + 8 i   pressure curve point i, radius in unsigned
                                                                      4.4 pixels
===========  ============  ============================  ===========  ==============================================

A write to any other address is ignored and flags bad_packet.

A WIN_ORIGIN write is refused when x0 is odd, x0 + 256 > width or y0 + 128 >
height, checked against PANEL_SIZE as it stands at the write. A refused
write flags origin_refused and leaves the pending origin unchanged. A later
PANEL_SIZE write does not check the pending origin again.

table_valid, window_valid and window_enable follow the memories-valid rule
of the specification (section 4.4), under which the table must be written
from address 0 to 255 in order and the window cleared before an enable is
accepted. The block drives whatever
the table holds, and ink settles at its target level only with rail-first
words (specification, section 4.3).

4.2 INK_STATUS
--------------

INK_STATUS is read through the TAP. Bits 5 to 7 are sticky until cleared by
STATUS_CLEAR or core reset. A flag raised in the same cycle as its
STATUS_CLEAR write stays set.

=======  ================  ============================================================
Bit      Name              Meaning
=======  ================  ============================================================
0        window_enable     window is enabled
1        table_valid       waveform table written in full since reset or BIST
2        window_valid      window cleared since reset or BIST
3        clear_busy        window clear started and not yet done (a clear waiting
                           for the ink pipeline or a BIST run reads 0)
4        pipe_idle         filter, setup, span walk, merges and bank control
                           idle, 0 while a window clear writes the banks
5        origin_refused    a WIN_ORIGIN write was refused
6        enable_refused    a window enable was refused
7        bad_packet        a packet was dropped (kind 11, unknown opcode or address)
8        bist_busy         BIST run in progress
31:9                       0
=======  ================  ============================================================

5 TAP
=====

5.1 Controller and timing
-------------------------

The TAP controller follows IEEE 1149.1. trst_n resets it asynchronously, and
its release passes a two-stage synchronizer, so the controller leaves
Test-Logic-Reset no earlier than the third rising tck edge after trst_n
rises. tms is ignored at the first two edges.

tdo changes only just after rising tck edges. After the edge that enters
Shift-IR or Shift-DR it shows bit 0 of the register, and after each further
edge that stays in the shift state it shows the next bit. It is 0 in every
other state. tdo is thus half a period ahead of the standard's falling-edge
TDO, and the chip's top-level TAP retimes it at the pad. Registers shift
least significant bit first.

5.2 Instructions
----------------

The instruction register has 4 bits, captures 0001 and is reset to IDCODE.

==============  ============  =====  ==========================================================
IR              Instruction   DR     Data register
==============  ============  =====  ==========================================================
0001            IDCODE        32     captures 0x1C8A_0001
0100            MBIST_CTRL    8      captures {7'b0, pending}, Update-DR with [0] = 1 sends
                                     one start request
0101            MBIST_STATUS  32     captures the BIST status below
0110            INK_STATUS    32     captures INK_STATUS (section 4.2)
all others      BYPASS        1      captures 0
==============  ============  =====  ==========================================================

5.3 BIST request and status
---------------------------

An Update-DR of MBIST_CTRL with bit 0 set clears abort and raises a request
to core_clk, unless a previous handshake is still in flight, in which case
the request is dropped and abort is still cleared. pending is 1 from the request until its acknowledge has
returned to 0. The core accepts the request if BIST is allowed (window
disabled, ink pipeline idle, no window clear or table write in progress) and
no run is busy, and otherwise refuses it.

MBIST_STATUS has the following fields.

=======  ==============  ======================================================================
Bits     Field           Meaning
=======  ==============  ======================================================================
0        busy            run in progress
1        done            last accepted run has completed
2        fail            a compare failed in the last accepted run
3        abort           a core reset was seen since the last start request or trst_n
4        refused         a start was refused since the last accepted start
8:5      fail macro      macro index of the first failure (0-3 overlay, 4-7 phase, 8 defer,
                         9-10 waveform tables), lowest index when several fail together
17:9     fail address    address of the first failing read
31:18                    0
=======  ==============  ======================================================================

An accepted start clears done, fail, refused and the failure fields. A run
tests all groups to the end even after a failure. Each status bit reaches
tck through a two-stage synchronizer of its own and shows there within three tck
cycles. A word read while busy is 1 can mix old and new bits, so results
are read once busy is 0. INK_STATUS bits are synchronized the same way.

A run destroys the memories' contents. After it, the waveform table must be
written in full and the window cleared before the window can be enabled.

6 Concurrent requests
=====================

Where two requests can meet on one address or resource, the outcome is as
follows.

====================================  ==========================================================================
Case                                  Outcome
====================================  ==========================================================================
Lanes and scan engine on a bank       The scan engine's reserved access always takes its edge, and the lane word
                                      waits in its pair's queue. Both writes land, each on the pixels it
                                      changes. Which one reaches a pixel first is free, and either order leaves
                                      the pixel at its target level.
Two words completing together         Each pair queues its word, and the bank control grants one word a cycle,
                                      so the defer bank is written by one word at a time. The order among pairs
                                      is free.
Two words of one address in a queue   Granted at least three cycles apart. The second reads the first one's
                                      result.
Waveform table write and lookups      The write takes a cycle in which no visited pixel with p != 0 looks up,
                                      and writes both copies together. A lookup sees the whole word before or
                                      after the write. Which pixel first sees the new word is free. Writes are
                                      allowed while the window is enabled.
Window clear and strokes              The clear starts after all earlier samples have been drawn, and later
                                      packets wait until it is done. The next contact sample starts a new
                                      stroke. From the clear's start until the first pix_sof after its end, all
                                      pixels drive pix_code. Running waveforms are abandoned. A clear erases the
                                      ink window's memories, not the panel. To remove the ink, the display
                                      pipeline must redraw the window's pixels.
Origin write                          Checked at the write. An accepted origin is applied when the next window
                                      clear starts. Strokes use the old origin until then, and the raster from
                                      the first pix_sof after that.
STATUS_CLEAR and a flag               A flag raised in the cycle of its STATUS_CLEAR write stays set.
BIST start and function               Refused unless BIST is allowed. A start in the same cycle as a packet goes
                                      first. While a run is busy, enable writes are refused, table writes and
                                      window clears wait for its end, other register writes are performed, and
                                      samples are drawn into disabled memories, so they leave no ink.
BIST start while busy                 Refused, and the run in progress goes on.
====================================  ==========================================================================

7 Resets
========

7.1 Reset lengths
-----------------

The minimum length of each reset is derived and given in the specification
(section 2.2). Each reset may be asserted alone or together with the others,
in any state.

7.2 Outcomes
------------

A reset seen at the ports has the following outcome. "After release" counts
rising edges of the domain's own clock from the reset pin's rise. Each count
grows by one when the release falls in the setup window of the first edge.

============  ========================================================================================
Reset         Outcome
============  ========================================================================================
core_rst_n    drv_valid, drv_sof, drv_sol and drv_code are 0 during reset and until the first pair
              sampled after release reaches the outputs. That pair is the one sampled at the third
              edge after release. Registers return to their reset values, the window is disabled, and
              the waveform table and window must be rewritten and cleared before it can be enabled.
              pen_ready falls within three pen_clk edges of core_rst_n falling. Packets taken in that
              time are discarded with the FIFO's contents. pen_ready rises again within three pen_clk
              edges after the core domain leaves reset. A BIST run stops with busy, done, fail and
              refused at 0. The TAP drops a pending request and sets abort.
pen_rst_n     pen_ready is low during reset and rises after the fourth edge after release, so the
              first packet is taken at the fifth. The core may still take up to three packets from
              the FIFO within three core_clk edges of pen_rst_n falling, and the rest are discarded.
              The core keeps its open stroke. The pixel path and the TAP are not affected.
trst_n        The TAP is in Test-Logic-Reset with IDCODE selected, tdo is 0, and pending and abort are
              0. A request taken by the core up to three core_clk cycles after trst_n falls may still
              start a run, and the order is free. A run in progress goes on. The pixel path and the
              pen stream are not affected.
All together  Each domain is reset as above and the FIFO is empty. The TAP sees the core reset only
              once its own reset has ended, so abort reads 0 when core_rst_n rises no later than one tck
              cycle after trst_n, 1 when core_rst_n rises at least three tck cycles after trst_n, and
              either value in between.
============  ========================================================================================
