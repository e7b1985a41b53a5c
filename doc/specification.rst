.. ============================================================================
.. specification.rst : ink_renderer design specification
.. ============================================================================

==========================
ink_renderer specification
==========================

1 Design
========

ink_renderer is the pen ink path of the e-paper display controller. Pen
samples arrive from the touch controller on a 64-bit valid/ready stream in
that controller's clock domain. They are smoothed, turned into capsules (a
segment with a radius) and drawn by eight coverage lanes into a 256 x 128
pixel ink window held in SRAM. The scan engine runs in step with the panel
raster, two pixels per core cycle, and drives window pixels with waveforms
from a lookup table. All other pixels, and all pixels while the window is
disabled, get the display pipeline's drive code.

The block is implemented flat, as one level named ``ink_renderer``, in IHP
SG13G2 with the kit's standard cells and eleven single-port SRAM macros. The
core clock is 116 MHz (8.62 ns). The plan estimated 31,000 cells at eight
lanes. The first full synthesis at eight lanes gave 59,780 logic cells and
9,006 flops, plus 3,302 buffers from ABC (63,082 cells in all).

1.1 Units
---------

The units are listed below in data-flow order, from the west edge to the
middle of the die and then to the south edge.

=====================  ==================  ===================================================================
Unit                   Clock               Function
=====================  ==================  ===================================================================
ink_pen_fifo           pen_clk, core_clk   8 x 64 asynchronous FIFO with Gray pointers
ink_packet_decode      core_clk            splits samples, register writes and commands, marks stroke starts
ink_config             core_clk            registers, window origin, table writes, window clear, status
ink_filter             core_clk            position smoothing and pressure-to-radius curve
ink_capsule_setup      core_clk            capsule direction, length, box and lane constants per sample pair
ink_cordic             core_clk            iterative vectoring CORDIC used by capsule setup
ink_span_issue         core_clk            walks the box in spans of eight pixels, one span a cycle
ink_lane (x 8)         core_clk            distance to the capsule and 4-bit coverage, three stages
ink_merge (x 4)        core_clk            per bank pair: word queue, read data, max-blend, collision, write-back
ink_scan_slice (x 4)   core_clk            per bank pair: word prefetch, phase advance and restarts
ink_bank_ctrl          core_clk            lane grants, defer bank, window clear
ink_scan_engine        core_clk            raster position, window hit, table lookup, drive code override
ink_mbist              core_clk            March C- on the eleven SRAMs in four groups
ink_tap                tck                 IEEE 1149.1 TAP with BIST request and status registers
=====================  ==================  ===================================================================

The wrappers ink_sram_512x64, ink_sram_256x32, ink_clock_gate
(sg13g2_slgcp_1), ink_sync and ink_reset_sync hold all macros, clock gates
and synchronizers. The packages ink_pkg, ink_geom_pkg and ink_scan_pkg hold the
sizes and the structures passed between units.

1.2 Data flow
-------------

Packets are taken strictly in order. A register write or command is not
performed before every earlier sample has left ink_filter, and the filter
uses the configuration as it stands when it accepts a sample. The decoder
holds one packet at a time, which gives this order without further checks.

A sample with contact 0 is a pen lift and is not drawn. The first contact
sample after reset, after a pen lift or after a window clear starts a stroke.
The filter loads its state from that sample and capsule setup draws it as a
zero-length capsule. Each later sample of the stroke is drawn as the capsule
from the previous filtered sample to this one.

Capsule setup clips the box to the window and hands ink_span_issue the box,
the direction, the length and the fifteen squared coverage thresholds.
ink_span_issue walks the box row by row in spans of eight pixels that start
at the box's left edge. Each lane steers its coverage to its pixel's nibble,
so a span touches at most two 16-pixel words, which lie in different banks.
The merge unit of each bank pair assembles a word's coverage and queues the
word for its single read-modify-write.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The three clocks are asynchronous to each other. Their names are used
unchanged as port names, SDC clock names and limit names.

=========  ===============================================  =============  =========
Clock      Source and pin                                   func, mbist    shift
=========  ===============================================  =============  =========
core_clk   panel pixel-clock PLL, north edge by keep-out    8.62 ns        50 ns
pen_clk    touch controller, west edge                      20 ns          50 ns
tck        JTAG, north edge                                 50 ns          50 ns
=========  ===============================================  =============  =========

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on all clocks in
all modes. Timing is signed off at slow_1p08V_125C (setup and hold) and at
fast_1p32V_m40C (hold), with 5% OCV derates on cells and nets. The SRAMs'
fast view is fast_1p32V_m55C, timed with the cells' fast_1p32V_m40C.

Signals cross between domains only at three places, each through ink_sync:
the pen FIFO (Gray pointers and the two cross resets), the TAP's BIST request
and acknowledge, and the status words read through the TAP. The FIFO's words
cross without synchronizers. The packet decoder loads a word only in the
cycle in which it takes it, behind the synchronized write pointer, so the
entry is stable when it is sampled.

2.2 Resets
----------

Each domain has an active-low reset pin (core_rst_n, pen_rst_n,
trst_n). It is asserted asynchronously and released through ink_reset_sync,
two stages in that clock, so the domain leaves reset after the second
rising edge following the pin's release. In test_mode the synchronized reset
is the pin itself.

A reset of one domain alone has the following effect.

============  ==============================================================================================
Reset         Effect
============  ==============================================================================================
core_rst_n    All core_clk control flops are reset: configuration registers to their reset values, table_valid,
              window_valid and window_enable cleared, ink pipeline and scan engine emptied, a BIST run
              stopped. The FIFO's pen side clears its write pointer and holds pen_ready low. The TAP drops a
              pending BIST request and sets abort. SRAM contents are undefined afterwards.
pen_rst_n     The pen side of the FIFO is reset and pen_ready is low. The core side clears its read pointer
              and stops popping. Packets already popped go on through the core. The core keeps its open
              stroke, so the first sample after a pen reset joins it unless a pen lift comes first.
trst_n        The TAP controller goes to Test-Logic-Reset with IDCODE selected, and the request and abort
              are cleared. The core side stops taking requests while it sees the TAP in reset. A BIST run
              that has started goes on to its end.
============  ==============================================================================================

The pen FIFO is reset from either side in a fixed order. Each side's
synchronized reset is brought into the other side through a two-stage
ink_sync and applied there synchronously. It holds that side's pointer at 0
and gates pops on the core side or pen_ready on the pen side. The Gray
pointers cross through four-stage synchronizers, so a reset always reaches
the other side at least one edge before a pointer value changed by that
reset. This avoids two faults: a cleared write pointer seen before the reset,
which would pop a stale entry, and an asynchronous reset changing the FIFO's
valid near a core_clk edge. The FIFO storage has no reset.

The TAP's BIST request handshake is four-phase, with the request in tck and
the acknowledge in core_clk. The core side's request synchronizer and
acknowledge reset to 1, so after a core reset a start needs a fresh rising
request. The TAP samples core reset through a two-stage synchronizer, and
while it sees it the TAP clears its request and sets abort. The core samples
the TAP reset in the same way and issues no start while it sees it.

A level crossing into a domain through an n-stage synchronizer is at the
output within n + 1 receiving periods, because the first edge can sample it
during its change. An action registered from that output happens one period
later. A level held for two receiving periods is sampled cleanly by at least
one edge. Each reset must be held long enough for all terms below without
counting the two release edges of the reset synchronizer, which are left as
margin.

=========  =====================================================================  ===================
Reset      Term                                                                   Time
=========  =====================================================================  ===================
core       pen side takes the reset (two stages) and clears its write pointer     4 x 20 = 80 ns
core       pen-side read-pointer synchronizer (four stages) flushed to 0          5 x 20 = 100 ns
core       TAP samples the reset cleanly to drop the request and set abort        2 x 50 = 100 ns
core       core reset synchronizer, request and acknowledge flops                 asynchronous
pen        core side takes the reset (two stages) and clears its read pointer     4 x 8.62 = 34.5 ns
pen        core-side write-pointer synchronizer (four stages) flushed to 0        5 x 8.62 = 43.1 ns
trst       core-side acknowledge back at 0 before the TAP samples it              4 x 8.62 = 34.5 ns
=========  =====================================================================  ===================

The minimum lengths follow from the longest term of each reset, rounded up
to whole cycles of the reset's clock.

===========  ===========  ==========================================
Reset        Minimum      Equivalent
===========  ===========  ==========================================
core_rst_n   100 ns       12 core_clk cycles (5 pen_clk, 2 tck)
pen_rst_n    43.1 ns      3 pen_clk cycles (7 core_clk)
trst_n       34.5 ns      1 tck cycle
===========  ===========  ==========================================

These figures hold at the nominal clock periods, and a slower clock
lengthens the terms counted in its periods. tck must run while core_rst_n is
asserted, or the TAP cannot see the core reset. When tck is stopped, trst_n
must be asserted together with core_rst_n.

2.3 Modes
---------

The sign-off modes are set by two pins and by the BIST engine.

=======  =========  =======  ==========  ====================================================
Mode     test_mode  scan_en  A_BIST_EN   Clocks
=======  =========  =======  ==========  ====================================================
func     0          0        0           core_clk 116 MHz, pen_clk 50 MHz, tck 20 MHz
shift    1          free     0           all three at 20 MHz
mbist    0          0        1           core_clk 116 MHz, BIST engine drives A_BIST_* pins
=======  =========  =======  ==========  ====================================================

scan_en is left free in shift so that both the shift paths and the capture
paths are timed at 20 MHz. At-speed capture is covered by func. With
test_mode at 1, each synchronized reset comes straight from its pin and the
A_MEN, A_BIST_MEN and A_BIST_EN pins of all SRAMs are held at 0, so that
shifting neither resets the chains nor touches the memories.

3 Sample path
=============

3.1 Filter
----------

The filter state x, y is unsigned 12.4 like the sample. A stroke's first
sample loads the state, and each later sample gives

   state' = state + ((sample - state) >>> filter_shift)

with a 17-bit signed difference and an arithmetic (floor) shift. The output is
state'. The radius comes from the 10-bit pressure p through the curve
registers. With i = p[9:6], f = p[5:0], a = CURVE[i] and b = CURVE[i+1] (b =
CURVE[15] for i = 15), the radius is a + (((b - a) f) >>> 6) in unsigned 4.4.

3.2 Capsule setup
-----------------

All arithmetic is on integers, in the following formats.

========================  ==================================  ============
Quantity                  Format                              Unit
========================  ==================================  ============
Sample x, y               unsigned, 16 bits (12.4)            1/16 px
Radius R                  unsigned, 8 bits (4.4)              1/16 px
Origin x0, y0             unsigned, 12 bits                   px
Window point wx, wy       signed, 18 bits                     1/16 px
CORDIC x, y, vectoring    signed, 23 bits                     1/256 px
CORDIC x, y, rotation     signed, 23 bits (2.20)
Angle z, table A_i        signed, 16 bits (2.14)              rad
Gain G                    0x26DD (2.14)
Length L                  unsigned, 21 bits                   1/256 px
Direction ux, uy          signed, 16 bits (2.14)
Projections t, s          signed, 28 bits                     2^-14 px
Lane offsets l ux, l uy   signed, 18 bits                     2^-14 px
Distance codes T, S       unsigned, 11 bits                   1/64 px
Squared distance d2       unsigned, 21 bits and a far flag    1/4096 px2
Thresholds Th_k           unsigned, 21 bits                   1/4096 px2
========================  ==================================  ============

P1 is the filtered sample and P0 the previous filtered sample of the same
stroke. A stroke's first sample uses P0 = P1, a zero-length capsule. The
radius is R = max(R0, R1), and a first sample uses R1. A sample's window
point is wx = x - 16 x0, wy = y - 16 y0, with the origin in force when setup
takes the sample.

The box holds all window pixels whose centre can lie within r + 0.5 px of
the segment, clipped to the window:

   x_min = max((min(wx0, wx1) - R - 1) >>> 4, 0),  x_max = min((max(wx0, wx1) + R) >>> 4, 255)

   y_min = max((min(wy0, wy1) - R - 1) >>> 4, 0),  y_max = min((max(wy0, wy1) + R) >>> 4, 127)

A box with x_min > x_max or y_min > y_max is empty. It issues no span, but its
P1 and R1 still become the next capsule's P0 and R0.

Direction and length come from one iterative CORDIC, as in the reference
"Beispielprogramme zu Foliensatz EDS-F6", sections 1.2 and 1.3. With dx = x1 -
x0 and dy = y1 - y0, a zero-length capsule has ux = 0x4000, uy = 0 and L = 0.
Any other capsule is folded into the right half-plane (f = -1 when dx < 0,
else +1). Vectoring starts from x = 16 f dx, y = 16 f dy, z = 0 and runs
fifteen iterations, i = 0 to 14, with an arithmetic shift:

   y >= 0:  x' = x + (y >> i),  y' = y - (x >> i),  z' = z + A_i

   y < 0:   x' = x - (y >> i),  y' = y + (x >> i),  z' = z - A_i

A_i = round(atan(2^-i) 2^14) is 0x3244, 0x1DAC, 0x0FAE, 0x07F5, 0x03FF,
0x0200, 0x0100, 0x0080, 0x0040, 0x0020, 0x0010, 0x0008, 0x0004, 0x0002 and
0x0001, and L = (x15 G) >> 14. Rotation starts from x = 2^20, y = 0 and the
residual angle w = z15, and runs fifteen iterations:

   w > 0:   x' = x - (y >> i),  y' = y + (x >> i),  w' = w - A_i

   w <= 0:  x' = x + (y >> i),  y' = y - (x >> i),  w' = w + A_i

The direction is ux = (f x15 G) >> 20 and uy = (f y15 G) >> 20.

The direction error e, the length of (ux, uy) / 2^14 minus the unit vector
along (dx, dy), moves a pixel's projections t and s by at most e times the
pixel's distance from P0. Every vector with dx and dy from -65,535 to 65,535
(1/16 px) was run through this integer algorithm by model/direction_error.c,
whose ux and uy equal the model's on the 200,000 vectors that
model/direction_error.py compares. The worst figures for each band of
capsule length L are given below, the distance error for a pixel at
distance L from P0.

=================  =====================  ============================
Length L (px)      Worst direction error  Worst distance error (px)
=================  =====================  ============================
up to 4            7.7e-2                 0.014
4 to 16            3.7e-3                 0.019
16 to 64           1.25e-3                0.028
64 to 256          4.3e-4                 0.068
256 to 1,024       2.7e-4                 0.237
1,024 to 4,096     2.3e-4                 0.912
4,096 to 5,793     2.2e-4                 1.271
=================  =====================  ============================

The largest jump within one stroke, 5,793 px across the coordinate range,
therefore places a pixel at its far end up to 1.27 px off.

For a window pixel (px, py), a = (16 px + 8 - wx0, 16 py + 8 - wy0) in 1/16 px,
t = (ax ux + ay uy) >> 4 and s = (ax uy - ay ux) >> 4. Setup computes t and s
for the box's top-left pixel. One pixel to the right adds ux to t and uy to s,
and one row down adds uy to t and subtracts ux from s, so the other pixels
follow by addition with the lane offsets l ux and l uy (l = 1 to 7).

The thresholds are D_k = 4R + 32 - c_k in 1/64 px for k = 1 to 15, that is r +
0.5 - (2k - 1)/30 rounded, with c_k = round((2k - 1) 32 / 15) = 2, 6, 11, 15,
19, 23, 28, 32, 36, 41, 45, 49, 53, 58, 62. Setup stores Th_k = D_k^2 + 1 where
D_k > 0 and 0 otherwise.

Setup accepts a sample when it is idle and its output register is empty, and
its output is valid 87 cycles later. It holds the capsule until the lanes have
taken its constants, and can accept its next sample three cycles after the
capsule's first span. A capsule of 92 spans or more is therefore followed by
the next one without a gap, and smaller capsules are limited to one every 92
cycles.

3.3 Coverage
------------

A lane computes a box pixel's coverage from its t and s:

1. e = t - 64 L.
2. The distance along the segment is tc = t if t < 0, e if e >= 0, and 0
   otherwise.
3. For v = tc and v = s, h = v >> 8 (1/64 px), and the code is h if h >= 0 and
   -1 - h otherwise. This gives T and S.
4. d2 = T^2 + S^2 in 1/4096 px2.
5. The coverage is the number of k from 1 to 15 with d2 < Th_k.

The coverage is 15 for d2 <= (4R - 30)^2 and 0 for d2 > (4R + 30)^2, beyond
r + 0.47 px, and it never rises with d2. The lanes saturate
t, e and s to 32 px and T and S to 2047, which cannot change a coverage.
Stage 1 adds the lane offset, clamps along the segment and forms T and S,
stage 2 forms d2, and stage 3 compares it with the fifteen thresholds.

The Python reference model (model/ink_model.py) is the executable form of
sections 3.1 to 3.3 and of the pixel-state rules, and is bit-exact with the
RTL.

3.4 Throughput
--------------

Throughput is measured as capsule_cycles, the steady-state number of
core_clk cycles per capsule when capsules with a 40 x 28 box at an unaligned
left edge are issued back to back. The testbench takes it from the pen_ready
acceptance rate over eight or more capsules, and the goal is 140 cycles.

A 40-pixel row takes five spans of eight pixels at any left-edge position,
so the box is issued in 5 x 28 = 140 cycles, and setup has the next capsule
ready in time (section 3.2). A 40-pixel row touches three words (left edge at
x mod 16 from 0 to 8) or four words (9 to 15). Adjacent words lie in adjacent
banks, so each pair receives at most one word in five cycles and the bank
control must grant at most four words in five cycles.

Reserved bank slots do not add to the 140 cycles, because spans wait only
while a merge queue is nearly full (section 5.2). While the raster is in the
window, each slice makes one read and one write on its pair every 32 cycles
(a 16-pixel word lasts eight cycles and the four pairs take turns). The
central engine makes one read and one write of the defer bank every 32
cycles. A scan access on pair b at edge e blocks grants to pair b in cycles
e-4 and e-2, and a defer access at edge e blocks every grant in cycle e-5.
The defer accesses thus close 2 of every 32 cycles to all pairs, and the
accesses of a slice close 4 more to its pair alone. The demand is at most
25.6 words in 32 cycles, so a word kept from its slot waits in the queue
while spans go on, and the queue drains in the open cycles.

4 Memories and pixel state
==========================

4.1 Memories
------------

The block holds eleven kit SRAMs, all single-port with a bit mask and
built-in BIST multiplexers.

==============  ================================  =====  ==========================================  =====
Memory          Macro                             Count  Word                                        Index
==============  ================================  =====  ==========================================  =====
Overlay         RM_IHPSG13_1P_512x64_c2_bm_bist   4      16 pixels x 4-bit coverage c                0-3
Phase state     RM_IHPSG13_1P_512x64_c2_bm_bist   4      16 pixels x 4-bit phase counter p           4-7
Defer map       RM_IHPSG13_1P_512x64_c2_bm_bist   1      64 pixels x 1-bit defer d                   8
Waveform table  RM_IHPSG13_1P_256x32_c2_bm_bist   2      16 phases x 2-bit drive code                9-10
==============  ================================  =====  ==========================================  =====

Window pixel (x, y), with x from 0 to 255 and y from 0 to 127, is held as
follows.

==========  =====================  ==================  =====================================
Memory      Bank                   Address             Bits
==========  =====================  ==================  =====================================
Overlay     x[5:4]                 {y[6:0], x[7:6]}    [4n+3:4n] with n = x[3:0]
Phase       x[5:4]                 {y[6:0], x[7:6]}    [4n+3:4n] with n = x[3:0]
Defer       single bank            {y[6:0], x[7:6]}    bit x[5:0]
==========  =====================  ==================  =====================================

Adjacent words of a row are therefore in different banks, and the defer word
at an address holds the 64 pixels of the four banks' words at that address.
Overlay bank b and phase bank b form pair b and share the merge unit and
scan slice of their channel.

The waveform table word at address {start[3:0], target[3:0]} is looked up
with start = base level and target = max(base, c). Entry p, for p from 1 to
15, is bits [2p+1:2p]. Entry 0 is never driven. Table copy 0 serves pixel 0
of a pair and copy 1 pixel 1, and both copies always hold the same contents.

4.2 Pixel state
---------------

Each window pixel has a coverage c, a phase counter p and a defer bit d.
p = 0 means idle, and p from 1 to 15 is the phase that the pixel drives at its
next scan visit. Coverage only rises, except at a window clear.

When the lanes complete a word, the merge writes back each pixel with lane
coverage v as follows, with c' = max(c, v) and rise = v > c.

=================  =======  =======  ===========================================================
Case               p'       d'       Reason
=================  =======  =======  ===========================================================
rise, p = 0        1        0        start
rise, p = 1        p        d        no phase driven yet, and the lookup reads live coverage
rise, p >= 2       p        1        restart when the running waveform ends
no rise            p        d
=================  =======  =======  ===========================================================

A scan visit of a window pixel in a live row (section 6.2) uses the pixel's
base level and the display code k of that pixel. With restart = d or
k != 00, the visit does the following.

=================  ====================================  ====================  =====================================
State              Drive code                            p'                    d'
=================  ====================================  ====================  =====================================
p = 15             entry 15 of {base, max(base, c)}      1 if restart, else 0  0
p from 2 to 14     entry p of {base, max(base, c)}       p + 1                 d or k != 00
p = 1              entry 1 of {base, max(base, c)}       2                     0
p = 0, c != 0      00 (display code blocked)             1 if d or k != 00     0
p = 0, c = 0       k (pass through)                      1 if d                0
=================  ====================================  ====================  =====================================

All other pixels drive k. These are the pixels outside the window or in rows
that are not live, and all pixels while the window is disabled or the scan
engine is suspended or passive.

The visit that drives phase 1 clears d, because any rise before it is
already covered by the live lookup. The scan engine also sets d itself for a
rise that it snoops on a buffered pixel at p >= 2 (section 5.4).

The display pipeline keeps ownership of pixels without ink. An inked pixel
blocks its display code, and a display code on it starts the pixel, or
restarts it at the end of a running waveform, so that it settles at
max(base, c) with the new base.

4.3 Ink waveforms
-----------------

The lookup reads live coverage, so the phases still to come after a rise
follow the new target, and the pixel's present level is not known to the
scan engine. Ink tables must therefore be rail-first. Entry 1 of each word
is 11 (black reset), entries 2 to 16 - target are 01 (lighten), and the rest
are 00. The block drives whatever the table holds, so this is a rule for the
software that loads it. The final level is then the target whatever level
the pixel started from, and a deferred restart settles a pixel whose target
rose while it ran. A running pixel has c >= 1, so target 0, which would
settle at 1 after the fourteen lighten entries that fit, never occurs.

4.4 Memories-valid rule
-----------------------

The memories hold nothing useful after power-up, after a core reset (an
address or enable register that clears near an SRAM clock edge can corrupt a
stored word) and after BIST. Two flags guard them. table_valid is set by a
WAVE_DATA write to address 255 that is the 256th WAVE_DATA write since the
last WAVE_ADDR write, core reset or BIST run. window_valid is set when a window clear completes. Both
are cleared by core reset and while BIST runs, and window_enable is forced
to 0 by the same events. An enable is refused unless both flags are set.

5 Bank access
=============

5.1 Lane read-modify-write
--------------------------

A span issued in cycle t is registered in the lane command at edge t+1 and
reaches the merge units with its coverage in cycle t+4. A word is queued in
the cycle that its last span arrives, and with an empty queue and no
reservation it is granted in that same cycle. A word whose lane coverage is
all zero is dropped without an access. Edges are numbered from the grant
cycle g.

========  ===================================================================================
Edge      Action
========  ===================================================================================
g         ink_bank_ctrl grants the head of merge b's queue (rmw_gnt[b])
g+1       address, MEN and REN registered at merge b
g+2       overlay and phase words read
g+3       read data registered in merge b, then max-blend and collision in
          cycle g+3 with DIN, BM and WEN at the pins and the defer bits at ink_bank_ctrl
g+4       overlay and phase words written, defer bits registered in ink_bank_ctrl
g+5       defer word written
========  ===================================================================================

The read-modify-write takes four cycles from grant to write-back, within
the five allowed. The merge and collision decision takes the one cycle g+3,
from registered read data to the write-back pins. Each write's bit mask
covers only the pixels that change.

5.2 Grants and the word queue
-----------------------------

ink_bank_ctrl grants at most one word per cycle over all four pairs. It does
not grant pair b at cycle g in the following cases:

- edge g+2 or g+4 of pair b is taken by a scan reservation or an earlier
  grant,
- edge g+5 of the defer bank is reserved by the scan engine, which includes
  a defer_resv pulse in cycle g itself,
- pair b was granted at g-1 for the same address.

The third rule keeps a read from overtaking the write of the same word. With
it and the first rule, two queued words of one address are granted at least
three cycles apart, and the second one reads the first one's result. Among
eligible pairs the order of grants is free.

A span that completes two words queues one in each of two pairs. One grant
per cycle gives them different defer edges, so the defer bank is written once
a cycle and needs no combining.

Each merge queue holds eight complete words and an assembly register, and
its ready is high while at most three words wait for a grant. Spans stop
only while a merge's ready is low (span_ready). Up to five
spans are in flight between span_ready and the merge, each completing at
most one word of a pair, so 3 + 5 = 8 words fit. A head word can wait about
eight cycles for its grant (the other three pairs' grants, the four cycles
closed by its pair's two scan edges, and a defer reservation). A pair
receives at most one word in five cycles from a 40-pixel box, so three
waiting words keep the spans running at one a cycle. With a threshold of
two, a fraction of a cycle per capsule is lost when the waits pile up.

5.3 Scan engine accesses
------------------------

The raster fixes the scan engine's accesses, so they are reserved five
edges ahead. A slice, or the central engine for the defer bank, pulses its
reservation (scan_resv, defer_resv) at cycle t for edge t+5.

========  ===================================================================================
Edge      Action
========  ===================================================================================
t         reservation pulse
t+3       request (address, write, data, mask) presented during this cycle
t+4       request registered at merge b, or at ink_bank_ctrl for the defer bank
t+5       SRAM access
t+6       read data registered and offered with scan_rdata_valid or defer_rdata_valid
========  ===================================================================================

A scan read reads both the overlay and the phase word of the pair. A slice
writes only the phase word and the central engine only the defer word.

5.4 Coherence
-------------

The phase-state and defer banks have two writers, the merge units and the
scan engine, and each writes only the pixels that it changes. Merge b
forwards a scan phase write of the same word that lands between its read and
its write (edge g+3) into its read data. Merge b shows each lane write-back
on wb during the cycle before the write edge, with masks of the pixels that
change (wb is valid in every write cycle, also when none changes), and
ink_bank_ctrl shows each defer write (merge, scan and clear) on defer_wb.

The scan engine's buffered word is the memory plus its own pending changes.
It applies each wb and defer_wb whose write edge is later than the read
edge, starting with the one shown in cycle t+5, whose edge t+6 is the edge
that registers the read data. A snooped write does not replace a field with a
pending change. The engine keeps the word, and keeps snooping it, until all
of its write-backs for the word have landed.

When a snooped merge write raises the coverage of a buffered pixel at
p >= 2, the scan engine sets that pixel's d and writes it back with the
group's defer write. The p compared is the value after any visit in the same
cycle. Without this rule a rise read by the merge at p = 1 just after the
visit that drove phase 1 is lost (counterexample C2 in section 5.7).

A merge write that lands before the slice's phase write-back has read the
phase from before the visit. After a visit at p = 15 the merge therefore
reads 15 and sets d, where the visit has ended the pixel (a rise must start
it) or restarted it (a rise changes nothing). For such a rise (F3) the slice
starts a pixel whose buffered p is 0, and the scan engine clears the pixel's
d in both cases. Either order of the rise and the visit then leaves p = 1
and d = 0. Section 6.5 gives the scan engine's side of these rules.

5.5 Window clear
----------------

A window clear is a barrier in the sample path. ink_config raises clear_req
once the ink pipeline is idle (pipe_idle), and holds all later packets
until the clear is done. The pending origin is applied at clear_req.
ink_bank_ctrl then raises scan_suspend. The scan engine stops making
reservations, passes all pixels through and raises scan_quiet once its last
access has completed. The bank control writes zero to all 512 addresses of
all nine 512x64 banks, one address a cycle, and pulses clear_done, which
sets window_valid and ends the stroke.

The scan engine's prefetched words are stale after a clear, and a clear can
start at any raster position. The scan engine therefore stays passive (pass
through, no accesses) from scan_suspend until the first pix_sof after
scan_suspend falls with the window enabled. It discards its prefetch buffers
and fetches again from there. Running waveforms are abandoned.

A clear writes nine banks a cycle for 512 cycles (4.4 us). It runs with the
ink pipeline idle, so the lanes, which draw most of the burst's logic power,
are quiet while it runs.

5.6 Waveform table writes
-------------------------

ink_config presents wave_wr_valid, wave_wr_addr and wave_wr_data. The scan
engine writes both table copies in one cycle in which neither copy looks up,
and answers wave_wr_ready. Lookups are made only for visited pixels with
p != 0, so a write waits at most until the end of a window line. The
configuration holds later packets until the write is done, and holds the
write while BIST runs.

5.7 Protocol models
-------------------

The pixel-state protocol was checked with two Murphi models before the RTL
of ink_merge and ink_scan_engine was written. model/pixel_state.m holds the
messages between the collision unit and the scan engine as atomic events in
any order, and a message that a state does not expect is an error.
model/pipeline.m holds one bank pair and the defer bank cycle by cycle, with
the tables of sections 5.1 to 5.4. ``make model`` generates each verifier
with rumur, compiles it with -O2 -mcx16, runs it with four threads and fails
on an error, a missing tool or a run past 600 s. It runs outside CI. Phase 15
is modelled as phase 3, coverage as 0 to 2 and k as 00 or not 00, which keeps
all cases of the rules. Idle fields are left undefined.

The models check the following properties.

=====================  ===================================================================================
Property               Check
=====================  ===================================================================================
Ownership              c only rises and only the merge writes it, the merge moves p only from 0 to 1, a
                       scan phase write finds memory at the value it advanced from or at its own value
Unexpected message     a merge start finds p = 0, a merge write finds c and p as it read them, and a visit
                       finds its buffer equal to memory plus its own pending changes
Order                  every waveform drives phases 1 to 15 in turn, and phase 1 only from idle or after 15
Settle                 once strokes and display codes stop, every pixel with c != 0 has driven phase 15 of a
                       waveform whose phase 1 came after its last rise
Second waveform        a second waveform starts only after a rise or a display-code restart since the
                       previous phase 1
Defer                  d = 1 only where c != 0
Bank edges             one access per bank at each edge (pipeline model)
Grant wait             a queued word waits at most five cycles in the model's access pattern (pipeline)
Progress               an idle state can be reached from any state, and no state is stuck
=====================  ===================================================================================

Each counterexample below except C8 fixed a rule of this specification, and
each is a bench test. g is the grant cycle, t a reservation cycle and V the
cycle of a visit.

====  ==============================================================  ==========================================
Case  Failing trace                                                   Rule
====  ==============================================================  ==========================================
C1    A second rise at p = 1 before the first visit sets d, so the    A rise at p = 1 changes nothing.
      pixel runs two full waveforms.
C2    The visit at V drives phase 1 (p = 2 pending). A merge granted  F1. The scan engine sets d on a snooped
      at V+1 reads p = 1 and sets nothing, so the rise never gets a   rise at buffered p >= 2.
      waveform.
C3    The visit at V restarts the pixel at p = 15. A merge granted    F2. The visit that drives phase 1 clears
      at V+1 reads p = 15 and sets d, so a third waveform runs with   d.
      no cause.
C4    A visit at p = 1 in the cycle in which wb shows a rise. F1      F1 compares the p that the visit writes.
      compared with the registered p = 1 and C2 came back.
C5    A grant in the cycle of defer_resv, both at defer edge t+5.     defer_resv blocks a grant in its own
                                                                      cycle.
C6    A merge write at t+6 is shown in cycle t+5, the snoop starts    The snoop starts with the cycle of the
      at t+6, and the slice visits with old coverage.                 read edge.
C7    A scan phase write at g+3 between the merge's read and write.   The merge forwards it into its read data.
C8    The longest grant wait in the model is five cycles, and a       None, the figure holds for the model only.
      limit of four fails.
====  ==============================================================  ==========================================

The runs gave the following results with rumur 2025.02.02.

========================================================  =========  ==========  ========
Model and configuration                                   Result     States      Time
========================================================  =========  ==========  ========
pixel_state, 2 pixels, c 0-2, p 0-3, liveness             no error   50,994      2 s
pixel_state, 2 pixels, c 0-3, p 0-4, liveness             no error   513,000     28 s
pipeline, 2 words, 1 pixel, c 0-2, p 0-3, liveness        no error   914,478     133 s
pipeline, 2 pixels a word, no liveness                    no error   7,067,258   46 s
rule variants of C1 to C8                                 errors     7,896 to    21 s
                                                                     1,001,817
========================================================  =========  ==========  ========

``make model`` runs the first and third rows. A first pipeline model, with
the scan engine serving both words, had 10.4 million states and its liveness
check ran past five minutes, so it was cut down to the configuration above.

The pixel_state model leaves out bank timing. Its events are atomic, one
merge of a word is in flight at a time, and no merge spans two visits of a
pixel. The pipeline model leaves out the following:

- visits and history of the second word, which carries only merge traffic,
- a second pixel per word in the make run,
- the double buffer, the other slices and bank pairs, and the 64-pixel defer
  word common to four words, so its grant wait is not the real figure,
- raster timing (the scan accesses are free) and more than one queued word,
- window clear, suspend, window enable, BIST, reset, table contents and base
  levels,
- F3 and the restart on a late F1 request (sections 5.4 and 6.5), and its
  Settle property does not tell a start one frame late from one in time.

Where an F1 set and a visit's clear meet on one d at one edge, the model
lets the visit win and the RTL lets F1 win (section 6.5). F1 winning can
only add a restart after a rise that followed phase 1.

6 Scan engine
=============

6.1 Pixel pipeline
------------------

The scan engine takes one pixel pair per cycle and drives its codes seven
cycles later. It sits at the south pixel pins and holds the raster, the two
defer buffers and the table lookup, and it orders every scan access. One
slice per bank pair sits in that pair's channel and holds one prefetched word
with its phase advance. Edges are numbered from the edge n that loads the
pair into the input register.

========  ===================================================================================
Edge      Register loaded
========  ===================================================================================
n         pix_* input register, then raster position, window hit, schedule decisions, and d
          of the pair from the defer buffer after this cycle's defer_wb snoop
n+1       slice command
n+2       c and p of the pair in the slice's response (before the visit), and the slice's
          p' in its buffer
n+3       waveform address {base, max(base, c)} and MEN at both table copies, d' of the pair
n+4       table DOUT of both copies
n+5       drive code (entry p selected, override applied)
n+6       delay register
n+7       drv_* output register
========  ===================================================================================

Entry p is selected straight from the DOUT register, one cycle earlier than
a second 64-bit DOUT stage would allow, and a delay register keeps the
latency at seven. Table copy 0 is looked up for pixel 0 and copy 1 for pixel
1, and only for a visited pixel with p != 0. drv_valid, drv_sof, drv_sol and
drv_code pass through eight-register chains from the input register to the
output register, with asynchronous reset, so they are 0 in reset.

6.2 Raster and schedule
-----------------------

The engine keeps a window-relative pair column (12 bits) and row (13 bits). A
valid pix_sof pair sets the row to -y0 and the column to -x0/2 and latches
x0/2. A valid pix_sol pair sets the column to -x0/2 and advances the row, and
each valid pair advances the column by one. A pair hits the window when both
lie in [0, 128). Its word is w = column[6:3] (bank column[4:3], defer group
column[6:5]). The origin therefore changes only at a frame start, so a new
origin (applied at clear_req) is used from the next frame on.

The engine is armed by a valid pix_sof pair with window_enable high and
scan_suspend low, and disarmed when either is not so. A window row is live,
and its pixels are visited, when its first window pair finds the engine
armed and the row's word 0 and defer group 0 fetched at least seven cycles
earlier. A row that is not live passes through with no state change and no
access of its own.

The engine makes its accesses as follows.

============================================  ==============================================================
Event (pair in cycle 0 at cycle m)            Access
============================================  ==============================================================
first pair of word w of a live row (w < 15)   fetch of word w+1 into slice (w+1) mod 4 at {y, (w+1)[3:2]},
                                              and when w+1 starts a defer group, that group into defer
                                              buffer (w+1)[2] with defer_resv one cycle later
last pair of word w of a live row             phase write-back of slice w mod 4, and when w mod 4 = 3 the
                                              group's defer write-back, reserved two cycles after the
                                              slice's
last window pair of an armed row              fetch of the next row's word 0 into slice 0 and group 0 into
                                              defer buffer 0
line start of an armed engine whose next      the row fetch, made once no access command was seen in the
window row is not fetched                     last three cycles and no defer write-back is scheduled
line start while live, or disarmed while      write-back of the open word and group, and every other
live without suspend                          prefetched word dropped
============================================  ==============================================================

A slice command registered at edge c reserves the slice's bank at t = c+1
for edge c+6, and the engine registers defer_resv itself. For a fetch
decided at cycle m the slice word loads at edge m+9 and the defer word at
edge m+8. The next word's first pair reads d in its cycle 0 and the slice
buffer in its cycle 1, so both loads are in time with no slack at the full
pair rate. Each slice therefore makes one read and one write every 32 cycles
in a live row, and the central engine one defer read and one defer write.

A slice holds one word. Its next fetch comes 17 pairs after its write-back
command, and it keeps one address register, so a fetch to a slice comes at
least four cycles after a write-back command to it. The defer buffers
alternate by group and are reloaded 24 pairs after their write-back.

6.3 Minimum gap
---------------

The next row's fetch is made at the last window pair of a row (cycle 0 at
m). The next window pair, the first of the next row or of row 0 in the next
frame, must reach the input register at edge m+8 or later. At least seven
cycles must therefore pass between the last window pair of a line (or frame)
and the next window pair. Blanking cycles (pix_valid low) and pairs outside
the window both count. A window line that follows a shorter gap passes
through with no state change and no access of its own, and the row after it
is fetched at its last window pair as usual.

After arming (the first pix_sof after reset, after window_enable rises or
after a clear) row 0 is fetched at the pix_sof pair, so it is visited only if
its first window pair comes at least eight cycles after that pair. A fetch at
the first pair of word 15 would remove the gap rule, but the fetch is kept
after the row's last window pixel.

6.4 Slice interface
-------------------

The engine sends one registered command to all four slices.

==============================  ========  ========================================================================
Field                           Bits      Meaning
==============================  ========  ========================================================================
drop                            1         abandon the held word and any load in flight, unless a write-back is in
                                          flight
visit, visit_bank, pair         1, 2, 3   visit of pair (nibbles 2 pair and 2 pair + 1) by slice visit_bank
defer, coded                    2, 2      d of each pixel as the engine's buffer holds it, and k != 00
fetch, fetch_bank, fetch_addr   1, 2, 9   reserve a read of fetch_addr in the next cycle
writeback, writeback_bank       1, 2      reserve the phase write-back of the held word in the next cycle
==============================  ========  ========================================================================

Each slice answers with a registered response.

==============================  ========  ========================================================================
Field                           Bits      Meaning
==============================  ========  ========================================================================
cov, phase                      8, 8      c and p of the pair visited in the previous cycle
defer_set                       16        F1 requests of the previous cycle for the held word
defer_clear                     16        F3 and late-F1 clear requests of the previous cycle for the held word
group                           1         address bit 0 of the held word, which selects the defer buffer
==============================  ========  ========================================================================

6.5 Coherence in the scan engine
--------------------------------

A word read at edge r = t+5 is offered in cycle r+1 and loaded at edge r+2.
A merge write can land at r+1 (wb in cycle r). The slice writes it into the
buffer in cycle r and marks its nibbles, c and p separately, so the load
keeps them. A merge defer write can land at r+1 or r+2. The engine preloads
the one of cycle r through 64 override flags common to both buffers, and
merges the one of cycle r+1 at the load.

From the load on, each wb and defer_wb with the held address is applied. c is
always taken, while a p or d bit with a pending change of the engine's own is
kept, so the write masks cover only the engine's changes. A slice stays held
until its write request has gone out (t+3), also through a drop. The last
merge write that can have read the stale p lands at t+4. Its F1 request
reaches the engine's defer buffer at t+5, and the group's defer request goes
out at the last word's t+5, so one defer write per group is enough.

F1 sets d where a rise shown on wb meets a held pixel whose phase, after this
cycle's visit, is 2 or more. For a rise preloaded in cycle r the phase is
judged at the load. The request is registered in the response, set in the
engine's buffer one edge later, and wins over a visit's change of the same
bit at the same edge.

The slice marks each pixel of the held word that a visit finds at p = 15.
F3 acts on a rise shown on wb at a marked pixel, or at one visited at p = 15
in the same cycle. The slice writes p = 1 into its buffer where the phase
after this cycle's visit is 0, and sends a clear request (defer_clear) for
the pixel. A start in the cycle of the slice's write request (t+3) goes into
that request's data, since it reaches the buffer only after it. The clear is registered in the response and applied in the
engine's buffer one edge later as a change of the engine's own, so a later
merge defer write does not replace it. A set and a clear never meet on one
bit.

A visit reads d in cycle 0, with the defer_wb of that cycle forwarded, and
applies its change at edge n+3 as an operation on the buffered bit. It
clears d when it drives phase 1 and when it consumes the d it saw at p = 0 or
p = 15, and sets d when k != 00 and 2 <= p <= 14. A defer_wb landing in
between replaces the bit only if the visit does not change it.

An F1 request made in cycle 0 reaches the engine's buffer after that read.
The slice therefore also restarts a pixel that it visits at p = 15 on its own
registered F1 request of the cycle before, and sends a clear request for it,
since the visit consumes that d.

6.6 Enable, disable and suspend
-------------------------------

When window_enable falls, every pixel passes through at once and no word is
fetched. The words and groups already visited are written back, with at most
four cycles of reservations after the fall, and the engine is armed again at
the first pix_sof after enable rises. On scan_suspend the engine makes no new
commands, cancels scheduled defer write-backs, disarms and sends a drop.
Commands already registered still reserve, at most one cycle later.
scan_quiet is registered high once no command, defer_resv or scheduled
write-back has been seen for six cycles, by which time the last SRAM edge has
passed.

7 Test
======

7.1 Scan
--------

Full scan replaces the flops of the core_clk and pen_clk domains with scan
flops, 8,883 of the 9,006 flops at the first synthesis. Chains 0 to 6 are
core_clk chains and chain 7 is the pen_clk chain, so no chain crosses a clock
domain. The chains are stitched by location and balanced in length. ink_tap
stays off the chains because it controls the test. That leaves its tck flops
and the six core_clk flops of its request handshake as plain flops.

No chain ends on a synchronizer's first stage. That flop can go metastable in
functional operation, and the chain's last flop drives scan_out directly.

In test_mode the reset synchronizers are bypassed and the SRAMs are
disabled, as section 2.3 states. Each clock gate is an ink_clock_gate
instance whose test enable is scan_en, so shifting clocks all flops.

7.2 Memory BIST
---------------

The BIST engine runs March C- with all-zero and all-one data and a full bit
mask:

   up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)

That is ten operations per address, one a cycle. The macros are tested in
four groups, in this order.

=====  ===================================  =========  ==============
Group  Macros (index)                       Addresses  Cycles
=====  ===================================  =========  ==============
0      overlay 0, 1, 2 (0, 1, 2)            512        5,120
1      overlay 3, phase 0, 1 (3, 4, 5)      512        5,120
2      phase 2, 3, defer (6, 7, 8)          512        5,120
3      waveform tables 0, 1 (9, 10)         256        2,560
=====  ===================================  =========  ==============

A run takes 17,920 access cycles plus a few cycles around each group, about
155 us. Each wrapper compares its read data in two registered steps
(nibble mismatches, then their OR), so the fail pulse comes three cycles
after the read was on the bus and the compare does not depend on the SRAM
clock advance. The engine keeps the first failure (lowest macro index in the first
failing cycle) and the address of that read, and completes the run.

The grouping limits BIST current. Run on all eleven macros at once, March C-
would draw about 85 mW of SRAM power by the macros' Liberty energies. Only
the macros of the group under test are enabled, and a group makes at most
three 512x64 accesses a cycle. The burst makes up to 4.4 (four overlay and
phase accesses and a defer write for each of 0.8 grants a cycle, and about
0.4 scan accesses) and two table lookups. Over the bench's runs the BIST
run draws 31.46 mW of SRAM power and the burst 10.35 mW (3.04 times, run
25), so the BIST run on the final layout is held to the burst's limits
instead: static IR drop at most 1.6% at its own power, DC current density
at most 70% of the LEF limit, and total power no more than the burst's.
The last of these is unmet by both new trees, whose cheaper clock network
lowers the burst more than the BIST run, and stands open. Release 1.0's
tree meets it.

A start is accepted only while bist_allowed holds (window disabled, ink
pipeline idle, no window clear and no table write in progress) and no run is
busy. bist_active is high from the cycle before any A_BIST_EN rises to the
cycle after it falls, and holds all functional A_MEN pins at 0, as the macro
datasheet requires around each A_BIST_EN change. After a run the memories
hold no valid state, so section 4.4 applies.

7.3 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, IDCODE as
its reset instruction and tdo from a rising-edge register. The falling-edge
TDO of the standard is produced by the chip's top-level TAP at its pad, so
the block's tdo path gets half a tck period. A start written through
MBIST_CTRL crosses to core_clk through the four-phase handshake of section
2.2. The status words reach tck bit by bit through two-stage synchronizers,
so a word is consistent only while its source holds it.

8 Floorplan
===========

8.1 Outline
-----------

Utilization is the standard cells, without fill and decap, plus the macros,
over the core area less the keep-out. The outline is derived from the first
full synthesis. After scan replacement and tie cells the standard cells take
1.056 mm2, and the clock tree and later repairs add 15 to 20%, so the lower
figure gives 1.215 mm2. The macros take 1.450 mm2 (nine 512x64 at 784.48 x
191.34 um and two 256x32 at 416.64 x 118.78 um). At 52% the core less the
keep-out must hold (1.215 + 1.450) / 0.52 = 5.124 mm2.

The die is a 3:2 rectangle (W = 1.5 H), and the core is the die less a
30.24 um margin on every side (63 sites and 72 Metal3 tracks). The PLL
keep-out is 350 x 300 um at the die's north-east corner, of which 319.76 x
269.76 um (0.0863 mm2) lies in the core. Then

   (1.5 H - 60.48) (H - 60.48) - 86,260 = 5,124,000 um2

gives H = 1,914 um. H was rounded up to 1,920 um so that the top of the east
bank column (1,574.82 um) and its 10 um halo stay below the keep-out (1,620
um): a die of 2,880 x 1,920 um and a core of 2,819.52 x 1,855.98 um, 5.148
mm2 without the keep-out. The plan's 2,625 x 1,750 um would have given 57.9%
at placement.

The outline is fixed from the first full layout (run 5 in the run records).
Its routed standard cells took 1.389 mm2, 32% over the synthesized figure
above rather than 15 to 20%: the tree, its pin and delay buffers, 2,300
hold buffers on the scan paths and SRAM inputs, port buffers, the diodes
and a tie cell for every tied pin. With the macros that is 55.1% of the
2,880 x 1,920 um core less the keep-out. Tie cells are now shared by up to
eight neighbouring pins (about 6,400 cells, 0.046 mm2), and the die is
2,952 x 1,968 um (3:2), the core 2,891.52 x 1,905.12 um (504 rows), 5.423
mm2 without the keep-out, on which the same design takes about 51%.

8.2 Regions
-----------

The macros are placed from the data flow. Each SRAM has its signal pins on
Metal2 along one long edge and blocks Metal1 to Metal4, so its pins always
face a logic channel. A pair's channel is sized like the outline. Its merge
unit and scan slice take 118,707 um2, which at a density of 0.75 over the
784.48 um bank width needs 204.1 um, in place of the plan's 80 um. The
regions, rounded to the micron, are as follows.

==================  ==============  ==============  ==============================================================
Region              x (um)          y (um)          Contents
==================  ==============  ==============  ==============================================================
West strip          30 to 340       30 to 1935      pen pins, FIFO write side, decoder, filter, capsule setup
West bank column    340 to 1125     370 to 1567     pair 0 (370 to 955) and pair 1 (983 to 1567), each a phase
                                                    bank (MX, pins up), a 201.78 um channel with the merge unit
                                                    and scan slice, and an overlay bank (R0, pins down)
Middle strip        1135 to 2023    370 to 1567     ink_span_issue and the lanes, between both columns' inner
                                                    channel ends
East bank column    2033 to 2818    370 to 1567     pairs 2 and 3 as in the west, with 104 um left open at the
                                                    outer end of each channel
South band          30 to 2922      30 to 360       defer bank (MX) under the west column, scan engine at the
                                                    pixel pins, waveform tables 0 (MX) and 1 (R0) facing each
                                                    other across an 80 um channel under the east column
North band          30 to 2602      1577 to 1935    TAP, BIST engine, configuration, core_clk pin beside the
                                                    keep-out
Keep-out            2602 to 2952    1668 to 1968    PLL, with no cells and no routing or grid below TopMetal2
==================  ==============  ==============  ==============================================================

The read-data registers of every SRAM (the banks, the defer bank and the two
waveform tables) are held in a placement region of four rows within 60 um of
its DOUT pins. Only Metal5 can cross the banks, and the SRAM straps leave
3,739 of the 4,104 Metal5 tracks over the nine 512x64 banks to signals. The
global router is given TopMetal1 as its top layer with no capacity, since it
closes its top layer over any macro that obstructs the layer below, so
Metal5 over the banks stays open to it (the record of Metal5 over the banks).
The detailed router keeps the cuts of Via1 to Via4 0.23 um apart, 0.01 um
more than the technology LEF's spacing, because the kit's extraction deck
reads two cuts of different nets 0.22 um apart, side by side, as one
contact (run 29's short). Each pair's scan slice sits in its own channel, so
a channel exchanges only the selected pixel state, lane coverage, addresses
and control with the middle strip, about 100 nets, and both channel ends
are open.

Every SRAM input has an antenna diode (sg13g2_antennanp) of its own on its
net within 40 um of its pin, just outside the halo, and every gate that an
SRAM output drives has one of its own beside it. The SRAMs' abstracts give
their input gates and their own wire only as LEF antenna figures, and an
SRAM's output driver reaches its pin through the SRAM's own metal, so the
router's antenna check cannot judge these nets whole. The diodes are placed
before the first route and follow their pins through every repair. The
final GDS is judged with the SRAMs' metal and gates by a stricter copy of
the kit's antenna deck, in which a diode or a driver guards a gate only
from the metal that joins it; there a cumulative metal ratio up to 220,
against the limit of 200, may stand.

The pins are placed by interface: the pen stream on the west edge, base
pixels and drive codes on the south edge, and the TAP, core_clk, core_rst_n
and the scan pins on the north edge. The supply taps are given in section
10.

9 Clock tree
============

9.1 Trunk and branches
----------------------

core_clk enters at the north edge beside the keep-out. A trunk carries it to
a hub in the middle strip, which branches to the four channels, the south
band, the north band and the middle strip itself. The trunk and every branch
are sg13g2_buf_16 repeaters at most 300 um apart, and each branch ends in a
tap buffer at the centre of its channel or band. The branches differ in
depth, so sg13g2_buf_4 delay cells at the heads of the early ones bring
every branch's mean arrival within 0.08 ns of the latest. pen_clk and tck
have small local trees from their pins.

9.2 Gated subtrees
------------------

The gated subtrees are release 1.1's tree and the default flow's.
Release 1.0's tree, described at the end of this section, is the flow
variant flow/overrides/gate_trees.tcl. Below each tap, every core_clk
register is three cells below its branch's tree: a clock gate or a head
buffer, a driver and a leaf buffer.
Each gate is placed at the centre of its registers and drives them through
a subtree of its own, which switches only in the cycles that the gate
passes. The free registers of a branch get the same subtrees, with a head
buffer in place of the gate.

The subtrees are built from the following parts.

==================  ===============================================  ==============================
Part                Rule                                             Cell
==================  ===============================================  ==============================
Leaf group          at most 8 registers, 150 um across (gated) or    sg13g2_buf_4, sg13g2_buf_8 or
                    100 um (free)                                    sg13g2_buf_16 by load
Subtree             at most 8 leaf groups within 400 um              one driver, by load
Gated subtree head  the gate, or a copy of it on the same GATE and   sg13g2_slgcp_1
                    SCE nets for each further subtree of the gate
Free subtree head   one a subtree                                    sg13g2_buf_2
==================  ===============================================  ==============================

A buffer's load is the input capacitance that it drives plus 0.21 fF for
each micron of its net's half perimeter. sg13g2_buf_4 takes up to 55 fF
and sg13g2_buf_8 up to 105 fF, which hold the slew near 0.1 ns at the slow
corner before routing. A gate whose registers span more than 400 um, or
make more than eight groups, is split by place and gets a copy for each
further subtree, so that every net stays within the kit's fanout limit of
8. The driver sits beside its gate or head, at the centre of the subtree.

The tree builder then builds one tree under each tap over the gates' and
heads' clock pins, with clusters of at most eight within 250 um driven by
sg13g2_buf_8 and a buffer at least every 300 um. The branch delay cells of
section 9.1 follow, towards the latest branch before any cell was added.
Last, a subtree whose registers' mean arrival lies more than 0.12 ns
before the mean of all core_clk registers gets sg13g2_buf_4 delay cells
ahead of its gate or head, one for each 0.12 ns of its lag.

After the SRAM tree (section 9.4), every clock pin, register, gate or
SRAM, whose slew exceeds 0.12 ns at the slow corner on placement parasitics
has its driver sized up, one size at a time from sg13g2_buf_2 to
sg13g2_buf_16. Pins still over the limit behind an sg13g2_buf_16 move to a
new sg13g2_buf_16 at their centre, fed from the same net as their driver,
so that they stay at the same depth of the tree; where every load of the
net is over the limit, the farther half moves. Only a pin still over the
limit after that gets an sg13g2_buf_8 beside it, which puts a stage above
everything below the pin.

Only the tree above the gates and heads, the gates' clock pins and the
free subtrees switch every cycle. Release 1.0's tree gives
every gate a tree of its own from where the placer put it. A merge slot's 73
registers lie across 1.1 mm, and their gate's tree took 33 sg13g2_buf_16.
Those trees drew most of the 28.6 mW of the clock network at the fast-ink
burst (run 20), and the gated registers arrived up to 1.75 ns apart from
the branch's free registers. Run 25's leaf drivers, a further variant
(flow/overrides/clock_leaves.tcl), put a copy of the gate beside every
group of registers, so the copies' clock pins and the tree over 1,677 leaf
drivers switched every cycle (21.3 mW).

9.3 Targets
-----------

The tree is built to the following targets. The slew and skew
figures are at the slow corner unless stated.

=====================================================  ==================
Quantity                                               Target
=====================================================  ==================
core_clk register clock arrival spread (SRAMs apart)   0.6 ns or less
Clock pin slew at the typical corner                   under 150 ps
Register clock pin slew as built                       0.12 ns
Clock tree and clock gates at the fast-ink burst       14 mW or less
Total power at the fast-ink burst                      55 mW or less
Mean SRAM clock advance                                1.0 +/- 0.08 ns
Port register clock skew                               0.5 ns or less
=====================================================  ==================

The fanout limit of 8 applies to clock nets. A gate's enable (GATE) and
test enable (SCE) nets reach every copy and are buffered like data nets.
In both variants the SRAMs' A_BIST_CLK pins share the SRAM tree with
A_CLK, because the macros' views time A_DOUT from A_CLK alone while the
macro runs from A_BIST_CLK under BIST, so both pins must arrive together.
Release 1.0's tree leaves A_BIST_CLK on the register tree.

9.4 SRAM clock
--------------

The SRAM clock pins have a tree of their own from the same pin. A feed
buffer beside the pin drives repeaters to a second hub in the middle strip,
with a branch to each channel, whose tap sits between the pair's two A_CLK
pins, one to the defer bank and one to the two waveform tables. These
branches are balanced in the same way, and delay cells between the pin and
whichever side arrives early, the SRAM feed or the register trunk, then set
the mean advance below.

The SRAM clock pins are clocked about 1.0 ns before the registers of their
channel at the slow corner. The SRAM inputs need up to 1.38 ns of hold at
the slow corner (A_ADDR, 1.22 ns for A_DIN and A_BM at the table's worst
slews) and up to 0.64 ns at the fast corner. An advance of 0.3 ns leaves
about 1,400 address, data and mask pins failing hold by 0.1 to 0.3 ns, while
1.0 ns leaves each path to cover at most 0.4 ns. The advance also widens the
read path from the macro to the read-data register, which has only 1.3 ns
after the access time (section 11). It shrinks with the cell delays at the
fast corner, where the hold needs are smaller too.

9.5 Balance after routing
-------------------------

Routing changes the branches' delays by different amounts, which the
placement estimates do not show: the channel branches' feeds run over the
banks. The ECO stage therefore balances the tree again on the extracted
routes at the slow corner. Each register branch whose mean arrival lies
more than 0.08 ns before the latest branch's gets sg13g2_buf_4 delay
cells at its head, as in section 9.1. Each SRAM branch whose macros then
lead their own registers by more than 1.08 ns on average gets delay cells
at its head, one for each 0.12 ns of the excess. A clock pin over 0.12 ns
of slew on the routed parasitics has its driver sized up as in section 9.2,
and one still over 0.17 ns gets an sg13g2_buf_8 beside it.

10 Power grid
=============

10.1 Structure
--------------

The grid uses Metal5 and TopMetal1 above the Metal1 rails. TopMetal1 straps
run north to south and Metal5 straps east to west, following the layers'
preferred directions. The taps sit on the south and west edges only, so the
Metal5 straps carry the current east to the TopMetal1 straps that no tap
feeds. The Metal1 rails cannot do this, at 0.44 um wide and 0.31 ohm per um.
The block uses no TopMetal2. Each SRAM has its supply pins on Metal4: VDD!
in the 38.8 um band along the pin edge, VSS! over the full height, and
VDDARRAY! from 45.5 um to the far edge. Metal5 straps therefore cross each
macro both in the pin band and over the array, and VDDARRAY! is tied to VDD.
Over the banks the straps are kept to the fewest that the macros' current
needs, and the Metal5 tracks left there are counted against the buses that
cross the banks.

Five VDD and five VSS taps are TopMetal1 block pins, three of each on the
south edge and two on the west edge toward the south-west corner, where the
pad ring's power arrives. The lanes and merge channels, which draw the most
current, are placed as close to the taps as the data flow allows. The
straps that leave the taps carry the most current and are widened first.

10.2 IR drop
------------

Static IR drop must stay within 2% per rail at 1.25 times peak power. Drop
scales with current, so this is 2% / 1.25 = 1.6% at the peak power that
sign-off measures, 19 mV of 1.2 V. The block is one level, so the whole
budget belongs to it and is measured from its taps. It is split as follows.

=================================  ========
Part                               Budget
=================================  ========
TopMetal1 straps                   8 mV
Metal5 straps                      6 mV
Via stacks and Metal1 rails        5 mV
Total                              19 mV
=================================  ========

Peak power is the fast-ink burst of the testbench's workload run: all lanes
writing, every window pixel mid-transition and all SRAMs active.

10.3 Current density
--------------------

DC current density on each supply wire and via must stay under 70% of the
technology LEF's limit at peak workload. The LEF (sg13g2_tech.lef,
DCCURRENTDENSITY AVERAGE) gives the following limits. The cut-layer values
carry no area and are applied per via cut.

==============  ============  ============
Layer           LEF limit     70% budget
==============  ============  ============
Metal1          1 mA/um       0.7 mA/um
Metal2-Metal4   2 mA/um       1.4 mA/um
Metal5          2 mA/um       1.4 mA/um
TopMetal1       15 mA/um      10.5 mA/um
Via1-Via4       0.4 mA        0.28 mA
TopVia1         1.4 mA        0.98 mA
==============  ============  ============

The figures are measured by a project script from sign-off's
current tables.

11 Timing budgets
=================

The tightest paths have the following budgets at the slow corner, before
the 5% derates on the data paths. The SRAM figures use the macros' worst
table entries (512x64 access 6.73 ns, 256x32 access 5.44 ns, A_DIN setup
-0.31 ns, A_WEN and A_MEN setup 0.97 ns).

=============================================  =================================================  ========
Path                                           Budget                                             Left
=============================================  =================================================  ========
512x64 A_CLK to read-data register             8.62 - 0.25 - 1.05 x 6.73 + 1.0 (advance)          2.31 ns
256x32 A_CLK to DOUT register                  8.62 - 0.25 - 1.05 x 5.44 + 1.0 (advance)          3.66 ns
register to 512x64 A_WEN, A_MEN                8.62 - 0.25 - 1.0 (advance) - 0.97                 6.40 ns
read-data register to A_DIN, A_BM via merge    8.62 - 0.25 - 1.0 (advance) + 0.31                 7.68 ns
register to SRAM input, hold at slow           1.38 - 1.0 (advance) + 0.05                        0.43 ns
register to clock gate enable (GATE)           8.62 - 0.25 - 0.65 (gate ahead) - 0.20 (setup)     7.52 ns
pix_* to input register                        8.62 - 0.25 - 3.9                                  4.47 ns
output register to drv_*                       8.62 - 0.25 - 4.3                                  4.07 ns
pen_* in and out                               20 - 0.25 - 8                                      11.75 ns
tms, tdi, tdo                                  50 - 0.25 - 25                                     24.75 ns
scan_in, scan_out in shift                     50 - 0.25 - 25                                     24.75 ns
=============================================  =================================================  ========

The hold line is the least delay that a path to an SRAM input must have. Each
other figure is the most that clock-to-output, logic and wire may take. The
port delays are taken from the clock at its mean register arrival, so a port
register's clock latency counts only by its distance from that mean, which
section 9.3 holds within 0.5 ns. A
clock gate of the gated subtrees is clocked about 0.65 ns at the slow
corner before its registers, by its own delay, its driver's and its leaf
buffer's, and an enable net that reaches a gate's copies across 1.1 mm
takes about 0.7 ns of buffering within its line.
Logic between two registers is held to about 25 sg13g2 gate levels.
