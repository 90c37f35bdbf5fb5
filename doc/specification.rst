Design specification
====================

gaylord-ec is the echo and near-end crosstalk (NEXT) canceller of a four-pair
bonded DSL transceiver in IHP SG13G2, clocked at 140 MHz. Each pair runs full
duplex at 1.25 Mbaud with 5-bit PAM symbols, and the four pairs share one
symbol clock. For every pair and symbol the canceller forms a replica of the
pair's own echo (168 taps) and of the NEXT from the other three pairs (24 taps
each) and subtracts it from the received sample before the equalizer sees it.
A shared trainer solves one pair's coefficients at a time at link start-up, and
LMS refines them in operation.

Everything you can observe at the ports and registers is fixed in the
*Interface specification*, and this document does not repeat it. Read that
first.

Levels
------

The design has two levels. ec_pair is the partition of one pair. It is
hardened once and placed four times, as u_pair0 to u_pair3. ec_top holds the
four partitions and the hub, which contains the trainer, the converter FIFOs,
the symbol broadcast, the gate control and the APB registers.

.. list-table::
   :header-rows: 1

   * - level
     - cells (estimate)
     - SRAMs
   * - ec_pair
     - 13,000 each
     - 4 x RM_IHPSG13_2P_256x32_c2_bm_bist
   * - ec_top, own logic
     - 17,000
     - 4 x RM_IHPSG13_1P_256x64_c2_bm_bist
   * - whole block
     - 69,000
     - 20

The trainer's column count TRAIN_COLUMNS (1 to 3) is the one sizing
parameter. It was chosen after the first synthesis to bring ec_top nearest
17,000 cells, among the counts whose schedule meets the cycle limit in the
trainer chapter. That is one column, and the trainer chapter gives the
counts.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - clocks
   * - clk_dsp
     - 7.142 ns (140 MHz)
     - chip clock input on the left edge, root of the trunk
     - partitions, trainer, data ports, dsp side of both FIFOs, gate control,
       APB registers
   * - clk_afe
     - 50 ns (20 MHz, 16 times the symbol rate)
     - analog front end, line-locked, asynchronous
     - converter port, converter side of both FIFOs
   * - pclk
     - 20 ns (50 MHz)
     - APB, asynchronous
     - APB bridge

A symbol period is 112 clk_dsp cycles. Each domain has its own reset
(rst_dsp_n, rst_afe_n, rst_apb_n), asserted asynchronously and released
through a synchronizer in that domain. ec_pair takes rst_dsp_n and synchronizes
it itself.

The design has two modes, func and shift. In shift, test_mode and scan_en are
both 1 and all three clocks run at 25 MHz (40 ns). The constraints select the
mode by case analysis on these two ports, so one netlist is timed in both.

Number formats
--------------

The formats of symbols, amplitudes, samples, outputs, replicas, coefficients
and errors are given in the *Interface specification*, sections *Number
formats* and *Tap index and regressor*. Two consequences are worth knowing
when you read the model and the waveforms.

One output LSB is a quarter of a receive LSB, so a channel gain of ``h``
receive LSBs per unit amplitude is cancelled by the coefficient
``round(4 h 2^20)``. The LMS update adds ``e a 2^(8 - mu)`` to a coefficient
with 20 fraction bits, with the error ``e`` in receive LSBs. In output units
this is a plain LMS step of ``2^-(14 + mu)``. PAM amplitudes have a mean square
of 341, so every tap's error decays with a time constant of about
``2^(14 + mu) / 341`` symbols (about 3,100 symbols at MU = 6 and 197,000 at the
reset value 12).

Symbol frame in ec_pair
-----------------------

Frames are paced by the receive stream. The broadcast of symbol vector ``n``
starts frame ``n``, which forms the replica for receive sample ``n`` and
updates every coefficient with the error of output ``n - D``. The hub sends
the broadcast when it reads receive sample ``n - 1``, so the replica is ready
about one symbol period before it is needed. The broadcast is wired at the top
so that every partition sees its own pair in bits [4:0] and the pairs p+1, p+2
and p+3 (mod 4) above it, and ec_pair needs no pair number.

Lanes
~~~~~

The 240 taps are shared by three lanes that run in parallel.

.. list-table::
   :header-rows: 1

   * - lane
     - taps
     - history stream
     - steps per frame
   * - 0
     - 0 to 83
     - own pair, delays 0 to 83 + D
     - 84 + D
   * - 1
     - 84 to 167
     - own pair, delays 84 to 167 + D
     - 84 + D
   * - 2
     - 168 to 239, three segments of 24
     - pairs p+1, p+2 and p+3 in turn, delays 0 to 23 + D each
     - 72 + 3D

In step ``s`` a lane reads the symbol at delay ``s`` of its stream. It filters
tap ``s`` with that symbol and updates tap ``s - D`` with the same symbol,
because the amplitude that tap ``k`` saw ``D`` frames ago is the one at delay
``k + D`` now. Each lane holds its coefficients in its own two-port SRAM. The
coefficient read for the filter is kept in a delay line of D stages and written
back, updated, through the second port D steps later, so every coefficient is
read once and written once per frame. The filter always uses the value held at
the start of the frame. The replica is the rounded and saturated sum of the
three lane accumulators.

History
~~~~~~~

The history SRAM holds one ring per pair in the rotated order. A word packs
six consecutive symbols of one pair (30 bits). The own pair's ring has 32 words
(192 symbols, more than the 172 that the longest lane reaches at D = 4), and
the rings of the other three pairs have 64 words each, although their lane
reaches only delay 27. The other 32 words hold coefficient words that the load
port queues while an updating frame owns the coefficient SRAMs' write ports. The newest, partly filled word of each ring lives in a staging register
that takes the broadcast symbol and is written through port B once per frame.
The streamer reads port A one word at a time and feeds each lane one symbol per
cycle through a window of two words. Three lanes consume three words in six
cycles, so the streamer needs one read every two cycles. Words for delays of 1
and more are known before the broadcast arrives, so you will see them fetched
while the previous frame drains.

After a reset or a history restart (CTRL bit 1 of the load port) the rings hold
symbols that are no longer continuous with the broadcast. The partition
therefore gives a zero replica and makes no update in frames 0 to 255 counted
from the restart, and frame 256 is the first that uses its history. STATUS
bit 0 is set once those 256 frames have been seen. Frame 256 at D = 4 reaches
back to frame 85, well after the restart.

Frame length and budget
~~~~~~~~~~~~~~~~~~~~~~~

The frame length is counted from the edge that samples ``bc_valid`` at the
ec_pair pin to the edge that writes the last coefficient. It is exactly
``90 + D`` cycles (92 to 94), which is the longest lane's ``84 + D`` steps and
6 cycles of fill and drain (pin register, history and coefficient reads,
multiply, accumulate and write-back). It does not depend on whether the frame
updates, so SWEEP_MAX gives the same figure in every mode.

The budget is 96 cycles. The hub starts frames at least 104 cycles apart,
which is the 112-cycle symbol period less the tolerance of the asynchronous
converter clock and the FIFO synchronizer, and 96 cycles keep 8 cycles of that
free. The longest lane takes 88 steps at D = 4, so fill and drain must fit in
the remaining 8 cycles. This budget is what fixes three lanes, because two
lanes would need 120 + D steps.

Top data flow
-------------

Symbols enter on ``dsp_sym`` at the left edge. An accepted vector goes into the
TX FIFO (8 entries of 20 bits, clk_dsp to clk_afe) and into the symbol queue,
which holds it until its broadcast. On every ``afe_strobe`` the converter side
pops one transmit vector and pushes one receive vector (4 x 14 bits) into the
RX FIFO, so both FIFOs move together. The hub pairs the ``k``-th receive
vector with the ``k``-th transmit vector by count, and the converter and line
add a bulk delay of 2 symbols on top of that slot.

Link start and restart
~~~~~~~~~~~~~~~~~~~~~~

The link starts, and restarts after every slip or reset, in the order that the
*Interface specification* gives in *Link start, slips and resets*:

#. Both FIFOs and the symbol queue are flushed, the converter is sent code 0 and
   every receive vector is discarded.
#. A quiet time of 512 clk_dsp cycles follows, in which ``dsp_sym_ready`` is 0,
   every error is dropped and no output is made.
#. ``dsp_sym_ready`` rises. After 4 accepted vectors (the prefill), vector 0 is
   broadcast as frame 0, and the next strobe starts both FIFOs together.
#. From then on every read of receive vector ``k`` broadcasts vector ``k + 1``.

A slip is a strobe that finds the TX FIFO empty or the RX FIFO full. It would
shift every tap by one symbol, so it restarts the link from step 1, increments
SLIP_COUNT and writes a history restart into every partition that is up. The
flush and the common start strobe realign the transmit and receive counts
after every slip, however many occur in a row.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A reset of either FIFO domain resets both sides of both FIFOs. The domain in
reset raises a request that the other side acknowledges, and both sides leave
reset together, so no pointer is ever compared against a stale one.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - rst_dsp_n
     - Partitions, trainer, hub logic and every APB register reset. CTRL
       returns to 0, so every pair goes down once the 8-cycle gate hold ends.
       Both FIFOs reset by request and acknowledge, and the release restarts
       the link. APB accesses complete with ``apb_pslverr`` until the domain
       answers.
   * - rst_afe_n
     - Both FIFOs reset by request and acknowledge, and the release restarts
       the link with a history restart in every partition that is up.
       Registers and coefficients are kept.
   * - rst_apb_n
     - Only the APB bridge resets. ``apb_pready`` and ``apb_irq`` are 0. The
       registers live in clk_dsp and keep their values.

No port accepts a transfer while the logic behind it is in reset:
``dsp_sym_ready`` and ``dsp_out_valid`` stay 0 during a reset of either FIFO
domain and through the quiet time that follows.

Errors
~~~~~~

``dsp_err`` returns one vector per output, in the order of the outputs, and
the hub keeps a count of the outputs that still await their error. The error
of output ``m`` must arrive before the read of receive vector ``m + D - 1``,
which starts frame ``m + D`` and carries it to the partitions. At nominal
clocks you have at least ``112 (D - 1) - 12`` cycles from ``dsp_out_valid``
(100 cycles at D = 2, 324 at D = 4). A late error keeps its place in the order
but is sent with ``bc_err_ok = 0`` and increments LATE_COUNT. An error that
arrives while no output awaits one, or during a quiet time, is dropped.

Receive path
~~~~~~~~~~~~

The receive path takes exactly 5 clk_dsp cycles from the RX FIFO read to
``dsp_out``.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - RX FIFO read
   * - 2
     - sample register
   * - 3
     - ``sat16(4r - replica)`` for every pair that is up, 0 for a pair that is
       down
   * - 4
     - register across the hub
   * - 5
     - output register on ``dsp_out``

Training
--------

Training runs one pair at a time and is started from TRAIN_CTRL. The hub
stops accepting ``dsp_sym`` (``dsp_sym_ready`` stays 0 from the switch to the
training pattern until the switch back), sends every vector it has already
accepted, and then transmits the training pattern on all four pairs. For the
pair ``p`` under training, pair ``p`` sends the sequence ``s[n]`` and pair
``p + 1 + j`` sends ``s[n - 176 - 32j]``. The received signal of pair ``p`` is
then one convolution of ``s`` with a composite response, in which the echo
segment and the first two NEXT segments are each followed by G = 8 guard taps.

.. list-table::
   :header-rows: 1

   * - composite index
     - content
   * - 0 to 167
     - echo, delays 0 to 167
   * - 168 to 175
     - guard, echo tail
   * - 176 + 32j to 199 + 32j
     - NEXT from pair p+1+j, delays 0 to 23
   * - 200 + 32j to 207 + 32j, for j = 0 and 1
     - guard, NEXT tail

The guards take the tails of responses that run past 168 or 24 taps, which
would otherwise be solved into the next segment. The last segment has no guard
after it, because no tap follows it, and its tail stays outside the solved
order. The trainer solves the least-squares problem of order 240 + 3G (264)
over the capture of pair ``p`` for ``n = 320`` to ``831`` (512 samples), loads
only the 240 real taps and drops the guards. The capture starts late enough that every sample depends on the
pattern alone. The bulk delay of 2 symbols leaves taps 0 and 1 near zero.

Once the capture is complete the hub switches back to ``dsp_sym``. The trainer
clears the partition's adapt bit, loads the coefficients through the load port,
restores adapt from CTRL and sets TRAIN_STATUS.done. Because adapt is off
during the load, every coefficient write is stored. The trainer's number
format, memory map, pass schedule and cycle counts are in the trainer chapter.

Pairs up and down
-----------------

Every partition sits behind its own regional clock gate, and so does the
trainer with its SRAMs. The gate rules keep a partition from being stopped in
mid-frame or left in reset.

.. list-table::
   :header-rows: 1

   * - event
     - what the hub does
   * - CTRL pair bit set
     - turns the gate on at once, and once the gate has been on for 4 cycles
       and ``pair_ready`` is 1, writes DELAY, STEP, adapt and a history
       restart and broadcasts from the next frame
   * - CTRL pair bit cleared
     - stops broadcasts and loads at once, waits 4 cycles, then turns the gate
       off at the first cycle with ``pair_ready = 1``
   * - rst_dsp_n asserted
     - holds every gate on during the reset and for 8 cycles after its release

The 4-cycle wait is longer than the registered round trip to the partition, so
an idle report that predates the last broadcast is never acted on. Turning on
does not wait. Note that a partition whose gate was turned off keeps
``pair_ready`` at 1, because its clock stopped while it was idle, so the hub
looks for the level of ``pair_ready`` after the gate is back on, not for a
rising edge. A pair that is down has its output lane at 0 and its error
ignored. A pair that comes up gives zero replicas until it has seen 256 frames.

Floorplan
---------

ec_pair
~~~~~~~

ec_pair is about 940 x 980 um (0.921 mm2). Its four SRAMs (702.83 x 136.97 um
each, 0.385 mm2 together) stand in one column of 703 um on the right, in the
order lane 0 (R0), lane 1 (MX), lane 2 (R0), history (MX), from the top. Lanes
0 and 1 sit in the band between the first two SRAMs, whose pin edges face it,
and lane 2 and the streamer sit between the last two. A corridor of about
200 um on the left holds the frame control, the load port and the replica sum,
and carries the symbol streams up to the band of lanes 0 and 1. The pins lie in
the lower half of the left edge and on the left 200 um of the bottom edge (the
pin corner).

The outline is sized from the netlist after scan insertion. Beside the SRAMs it
leaves 0.536 mm2, which at 52% holds 0.279 mm2 of cells, or 21.4 um2 for each
of the 13,000 estimated cells. A scan flop takes 63.5 um2 against 49.0 um2, so
an outline sized before scan would rise from 52% to about 57% with about 1,850
flops (an estimate).

ec_top
~~~~~~

ec_top is an L of about 3,250 x 2,050 um with the notch for the analog front
end at the top right. Its sizes follow from the partitions.

.. list-table::
   :header-rows: 1

   * - dimension
     - sum
     - result
   * - tall arm width
     - 30 (left margin) + 940 + 40 (channel) + 940
     - 1,950 um
   * - notch width
     - 3,250 - 1,950
     - 1,300 um (40%)
   * - height
     - 40 (bottom margin) + 980 + 40 (channel) + 980 + 10
     - 2,050 um
   * - bottom arm height
     - 40 + 980, under a notch of half the height
     - 1,020 of 1,025 um
   * - hub width
     - 3,250 - 30 - 40 - 940 - 40 - 940
     - 1,260 um

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower-left corner (um)
     - pin corner faces
   * - u_pair0
     - MY
     - 30, 1060
     - the hub's top edge
   * - u_pair1
     - R0
     - 1010, 1060
     - the hub's top edge
   * - u_pair2
     - MX
     - 1330, 40
     - the hub's top-right corner
   * - u_pair3
     - R0
     - 2310, 40
     - the bottom margin
   * - hub fence
     -
     - 30, 40 to 1290, 1020
     - left edge ports

These coordinates are the plan. The scripts derive the exact outlines from the
first synthesis. The hub holds the data ports, clk_dsp, the root and the
regional gates in a strip along the left edge, the partition interfaces along
its top edge, and the trainer SRAMs as two facing pairs with the trainer
datapath between them. u_pair3's bus and clock run along the 40-um bottom
margin under u_pair2, and APB with pclk enters on the top edge above u_pair0
and runs down the 30-um left margin. The converter pins sit on the notch's
inner edges near the inner corner, and their 20 MHz signals run along the
channel between u_pair1 and u_pair2 to the hub.

Channels between partitions are at most 40 um wide. Each partition has 91
signal nets with the 8-bit load port, and its pins are split between its two
pin edges so that the channel between u_pair0 and u_pair1 and the one between
u_pair1 and u_pair2 each stay under 60% of their tracks.

The L leaves the top more room than its logic needs. Its free area is
5.330 mm2 less 3.685 mm2 of partitions and 0.373 mm2 of trainer SRAMs
(784.48 x 118.78 um each), which is 1.27 mm2, so 17,000 cells at 21.4 um2 would
fill only 28.7% of it. The top's cells are therefore fenced into a hub sized for
52%, which takes 0.70 mm2 for the cells and 0.373 mm2 for the trainer SRAMs
(about 1.07 mm2 of the 1.23 mm2 region). The rest of the L is routing, trunk
and repeater space. The floorplan check reports utilization
over the hub and over the whole free area of the L.

Clocking
--------

The clk_dsp root buffer sits next to its pin. A balanced pre-gate trunk in the
hub brings every regional gate output to 2.0 +/- 0.2 ns at the slow corner. The
gates (a wrapper around sg13g2_slgcp_1, forced on by test_mode) sit together
near the root, one for each partition and one for the trainer. From each gate
a planned post-gate trunk of placed buffers, routed with double width and
double spacing, runs to its partition's clock pin. u_pair3's is the longest, at
about 2.3 mm. Each trunk is trimmed against its own gate's measured latency so
that gate plus trunk agree within 0.05 ns for all four partitions. The ungated
top flops (ports, receive path, broadcast, gate control, synchronizers) and the
trainer are balanced to the same mean.

.. list-table::
   :header-rows: 1

   * - budget (slow corner, 5% late derate)
     - value
   * - root to regional gate outputs
     - 2.0 ns
   * - post-gate trunk
     - about 1.3 ns
   * - tree inside a partition
     - about 1.15 ns, skew at most 0.3 ns
   * - mean insertion delay
     - about 4.45 ns
   * - latest flop
     - about 4.9 ns, against the 5.1 ns limit

The latest flop sits half the partition's 0.3 ns spread and the 0.05 ns trim
above the mean, which with the late derate gives (4.45 + 0.15 + 0.05) x 1.05,
or about 4.9 ns. Of the 0.6 ns skew limit over all clk_dsp flops of both
levels, the partition's own tree takes 0.3 ns and the trim 0.05 ns, and the
rest is left for the top's ungated tree and the derates. Padding the trunks to
equal delay instead would pass the +/- 0.2 ns at the gates straight to the
flops, so the trim against each gate is required.

Each gate enable is launched by a flop next to the gate, which is clocked at
about 4.45 ns, and is captured at the gate at about 1.8 ns. It therefore loses
about 2.65 ns of the 7.14 ns period. After the 0.2 ns uncertainty and the
derates on both arrivals (0.31 ns), 3.98 ns remain for the launch flop, the
enable logic, the gate's setup and the wire. Keeping about 1.4 ns of these for
the first three leaves about 2.6 ns for a short wire, with no timing exception.
Both figures are estimates until the clock report measures the enable slack. An enable only changes while its partition
reports idle.

The partitions and the trainer hold about 90% of the clk_dsp flops, so the
target of at least 85% of clk_dsp flops behind a regional gate leaves the
ungated top logic up to 15%. With every pair down, their gates and the
trainer's are off, which keeps idle standard-cell power within 15% of the
four-pair load. clk_afe enters at the inner corner and pclk at the top edge.
Both trees stay within 3.0 ns of insertion delay and 0.6 ns of skew. SRAM clock
pins may be taken up to 0.5 ns early, because the read path binds. Its clock to
output is 5.27 ns at the slow corner, which leaves about 1.2 ns for the wire to
the capture flop next to the pins. The SRAM inputs have over 4 ns of slack.

Power grid
----------

ec_pair has Metal1 followpins, horizontal Metal5 straps that cross the SRAMs'
vertical Metal4 supply pins, and vertical TopMetal1 straps, which are its
supply pins. Its signals route on Metal1 to Metal5. ec_top has Metal1
followpins for its own cells and TopMetal1 and TopMetal2 straps, with TopMetal2
crossing the partitions' TopMetal1 pins. The trainer SRAMs get a Metal5 macro
grid up to TopMetal1. The top's signals route on Metal2 to Metal5.

The drops of the two levels add, so the 30 mV static limit per rail is split
as 15 mV (1.25% of 1.2 V) for each level. A partition is checked against
15 mV from its own supply pins, and the top against 15 mV from its straps to
those pins.

DFT
---

Flops are swapped to scan flops after the floorplan and stitched by location
after the first global placement, with one clock domain per chain and no chain
ending on a synchronizer's first stage. Scan ports are declared in the RTL at
both levels.

.. list-table::
   :header-rows: 1

   * - top chain
     - contents
   * - 0, 1
     - the top's clk_dsp flops
   * - 2
     - the top's clk_afe flops
   * - 3
     - the top's pclk flops
   * - 4 + 2q, 5 + 2q
     - the two chains of u_pair\ ``q``

That gives 12 top ports in each direction. The reset synchronizer wrapper
selects the raw reset port while test_mode is 1, and that port is held inactive
in shift, so a chain that passes through a synchronizer cannot reset the flops
around it. The constraints carry the matching case analysis.

Model channel
-------------

The reference model and the testbench use one channel, the same for every
pair. Responses are in receive LSBs per unit of amplitude, and delays count in
symbols from the converter slot, so they include the bulk delay of 2.

.. list-table::
   :header-rows: 1

   * - path
     - response
     - range
   * - echo
     - ``h_echo[d] = 30 * 0.97^(d-2) * cos(0.13 (d-2))``
     - ``2 <= d <= 189``, else 0
   * - NEXT into pair p from pair (p+1+j) mod 4
     - ``h_next[j][k] = 8 * 0.91^(k-2) * cos(0.4 (k-2) + 0.7 (j+1))``
     - ``2 <= k <= 41``, else 0

The receive sample of pair ``p`` is

.. code-block:: none

   r_p[n] = clamp14(round(sum_d h_echo[d] a_p[n-d]
                          + sum_j sum_k h_next[j][k] a_((p+1+j) mod 4)[n-k]
                          + f_p[n] + w_p[n]))

where ``f`` is the far-end signal and ``w`` the noise, both chosen by the test,
``round`` rounds to the nearest integer and ``clamp14`` clamps to -8192 to
8191. Before the link starts the line carries code 0 (amplitude 1). The ideal
coefficient of tap ``i`` is ``round(4 h 2^20)`` of the response at that tap's
delay, for example 125,829,120 (0x07800000) at tap 2.

.. list-table::
   :header-rows: 1

   * - property of the model channel
     - value
   * - received level with random symbols
     - about 1,726 receive LSB rms, no clamping seen in 20,000 symbols
   * - power in the tails past 168 and 24 taps
     - -30.4 dB of the line (echo tail -45.0 dB, NEXT tails -30.5 dB)
   * - largest echo tail past 175 (guard end)
     - 0.12 receive LSB per unit amplitude
   * - largest NEXT tail past 31 (guard end)
     - 0.47 receive LSB per unit amplitude, at delay 32

The tails past 168 and 24 taps are beyond every coefficient, so they set the
floor that LMS reaches in data mode. In training, the parts past the guards
land on the first taps of the next segment (14 taps for the echo tail, 10 for a
NEXT tail), where they appear as errors of up to 0.47 receive LSB per unit
amplitude in the loaded NEXT coefficients. Any bound on the loaded taps must
allow for this.

Reference model
---------------

The model in ``model/`` is written in Python with NumPy and follows the
*Interface specification* bit for bit. ``channel.py`` is the channel above,
``ec_model.py`` models a partition frame by frame (history rings and staging
register, lane schedule, replica with rounding and saturation, LMS with D and
the two step sizes, the history rule and the load-port map) and the top's
output lanes, and ``run_model.py`` runs the checks. You run it with

.. code-block:: none

   python3 model/run_model.py

It prints each check as it runs, a results table and a closing count, and
exits 1 on any failure. It also runs the trainer model when that is present,
and its exit code counts. For figures to type into a testbench, give it a
seed:

.. code-block:: none

   python3 model/run_model.py --vectors 0x1234

This prints the symbols of the first frames (taken from the training LFSR
started at the seed, with pair ``q`` of vector ``n`` holding ``s[4n + q]``),
the ideal coefficients of a few taps, the receive sample, replica and output of
every pair in frames 256 to 263, and a few coefficients after four adapting
frames with fixed errors.

The frame model is checked against a plain tap-by-tap version in double
precision over 1,220 frames with random symbols, coefficients, errors, D, step
sizes and adapt settings, with and without saturation. LMS is then run on the
model channel from zero coefficients with 1 receive LSB rms of noise and no
far-end signal. The equalizer is modelled as ``e = sat14((y + 2) >>> 2)`` and
answers 10 cycles before its deadline. Residuals are the output power over the
1,000 symbols that end at the stated count, against the uncancelled line.

.. list-table::
   :header-rows: 1

   * - D
     - MU
     - after 5,000 symbols
     - after 20,000 symbols
     - tail floor of that window
   * - 2
     - 4
     - -28.0 dB
     - -30.0 dB
     - -30.6 dB
   * - 2
     - 6
     - -12.4 dB
     - -30.4 dB
     - -30.6 dB
   * - 2
     - 8
     - -3.2 dB
     - -13.0 dB
     - -30.6 dB
   * - 2
     - 12
     - -0.2 dB
     - -0.8 dB
     - -30.6 dB
   * - 4
     - 4
     - -28.0 dB
     - -30.0 dB
     - -30.6 dB
   * - 4
     - 6
     - -12.4 dB
     - -30.4 dB
     - -30.6 dB
   * - 4
     - 8
     - -3.2 dB
     - -13.0 dB
     - -30.6 dB

MU = 4 to 6 reaches the tail floor from zero within 20,000 symbols at both
delays, and MU = 8 falls by 10 dB in that time. The reset value of 12 is a
tracking step for coefficients that the trainer has loaded, and barely moves
from zero. A run at D = 2 whose errors all arrive after their deadline leaves
every coefficient at zero and the residual at 0.00 dB. The figures in this
table are from the model only. No RTL or testbench run is behind them yet.
