Interface specification
=======================

gaylord-ec cancels the echo and near-end crosstalk (NEXT) of four full-duplex
pairs. Every pair carries 1.25 Mbaud of 5-bit PAM symbols. For each symbol the
block forms a replica of the pair's own echo (168 taps) and of the NEXT from the
other three pairs (24 taps each), and subtracts it from the received sample
before the equalizer sees it. This document gives what can be seen at the ports
and registers of the two levels, ec_top and ec_pair, to the detail needed to
verify them. Internal structure is in the design specification.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - meaning
   * - symbol code ``c``
     - 5-bit two's complement, -16 to 15
     - PAM level index
   * - amplitude ``a``
     - ``a = 2c + 1``, odd, -31 to 31
     - the transmitted level, used by every filter and update
   * - receive sample ``r``
     - 14-bit two's complement
     - one receive LSB
   * - output ``y``
     - 16-bit two's complement
     - ``y = sat16(4r - replica)``, so one output LSB is a quarter receive LSB
   * - replica
     - 16-bit two's complement, output LSBs
     - ``sat16((sum_i a_i h_i + 2^19) >>> 20)``
   * - coefficient ``h``
     - 32-bit two's complement, 20 fraction bits
     - output LSBs per unit of amplitude
   * - error ``e``
     - 14-bit two's complement, receive LSBs
     - the equalizer's error, positive when ``y`` is too large

``sat16`` and ``sat32`` clamp to the most negative and most positive value of
the width. ``>>>`` is an arithmetic shift right, which rounds toward minus
infinity.

Tap index and regressor
-----------------------

The 240 taps form one index ``i``. For the pair ``p`` of a partition, echo taps
``i = 0`` to ``167`` multiply the amplitude of pair ``p`` at delay ``i``. NEXT
taps ``i = 168 + 24j + k`` (``j = 0`` to ``2``, ``k = 0`` to ``23``) multiply
the amplitude of pair ``(p + 1 + j) mod 4`` at delay ``k``. Delay 0 is the
symbol of the current frame.

Frame
-----

A frame ``n`` is started by the broadcast of symbol vector ``n``. It computes

.. code-block:: none

   replica[n] = sat16((sum_i a_i[n] h_i(n) + 2^19) >>> 20)

where ``a_i[n]`` is the amplitude that tap ``i`` sees in frame ``n`` and
``h_i(n)`` the coefficient at the start of the frame. When the broadcast carries
a valid error ``e[n - D]`` and adaptation is on, every coefficient is then
updated with the amplitude that it saw ``D`` frames earlier:

.. code-block:: none

   delta_i   = (e[n-D] * a_i[n-D] * 256 + (mu > 0 ? 2^(mu-1) : 0)) >>> mu
   h_i(n+1)  = sat32(h_i(n) + delta_i)

``mu`` is MU_ECHO for ``i < 168`` and MU_NEXT otherwise. ``D`` is 2, 3 or 4.
A frame that has no valid error, or runs with adaptation off, leaves every
coefficient unchanged. The D, MU and adapt values of a frame are those held
when its broadcast arrives.

The replica is zero and no coefficient is updated in the first 256 frames
after the partition's reset or its last history restart (frames 0 to 255),
because its history of symbols is not yet complete. Frame 256 is the first
whose replica is used.

The frame length is counted from the clock edge that samples ``bc_valid = 1``
at the ec_pair pin to the edge that writes the last coefficient, and equals
exactly ``90 + D`` cycles (92 to 94, within the 96-cycle budget). It is the
same whether or not the frame updates.

ec_pair ports
-------------

All ports are synchronous to ``clk_dsp`` and registered next to the pin.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - clk_dsp
     - in
     - 1
     - partition clock, from its regional gate
   * - rst_dsp_n
     - in
     - 1
     - asynchronous reset, released through the partition's own synchronizer
   * - test_mode, scan_en
     - in
     - 1 each
     - test controls, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 2 each
     - scan chains (scan_out is 0 in the RTL)
   * - bc_valid
     - in
     - 1
     - one-cycle pulse that starts a frame
   * - bc_sym
     - in
     - 20
     - codes of pairs ``p, p+1, p+2, p+3`` in bits [4:0], [9:5], [14:10], [19:15]
   * - bc_err, bc_err_ok
     - in
     - 14, 1
     - the error ``e[n-D]`` of this pair, and whether it is valid
   * - ld_sel, ld_valid, ld_write
     - in
     - 1 each
     - a load-port transfer is taken when ``ld_sel`` and ``ld_valid`` are 1
   * - ld_addr, ld_wdata
     - in
     - 12, 8
     - byte address and write data
   * - ld_rvalid, ld_rdata
     - out
     - 1, 8
     - one pulse with the data for each read, in order
   * - pair_ready
     - out
     - 1
     - out of reset, no frame running and no load pending
   * - rep_valid, rep_data
     - out
     - 1, 16
     - one pulse with the replica of each frame

A broadcast that arrives while a frame runs is ignored and sets STATUS.overrun.
Every broadcast that is accepted starts a frame and gives exactly one replica
pulse, however soon after the last frame it comes. The hub keeps frames at
least ``S - 8`` cycles apart (104 at 140 MHz, 120 at 160 MHz, with the
symbol period ``S`` of section *Clock grades*), so it never sends a broadcast
that is ignored.

Port timing
~~~~~~~~~~~

The outputs of ec_pair follow the inputs at fixed edges. In the table, edge
``t0`` is the edge that samples ``bc_valid = 1`` for a frame, and edge ``T``
the edge that takes a load-port transfer. An output is given at the edge after
which it shows the value.

.. list-table::
   :header-rows: 1

   * - output
     - timing
   * - rep_valid
     - 1 after edge ``t0 + 96`` for one cycle
   * - rep_data
     - the frame's replica from edge ``t0 + 96``, held until the next rep_valid
   * - pair_ready
     - 0 after edges ``t0 + 2`` to ``t0 + 96``, and 1 from edge ``t0 + 97``
       when no load is pending and no other frame runs
   * - pair_ready after reset
     - 1 after the 12th edge that samples ``rst_dsp_n = 1``
   * - ld_rvalid, register read
     - 1 after edge ``T + 2`` for one cycle
   * - ld_rvalid, coefficient read
     - 1 after edge ``T + 8`` when no frame runs and no word is queued,
       otherwise between ``T + 2`` and ``T + 128``
   * - ld_rdata
     - the answer while ld_rvalid is 1, held until the next answer

The partition answers a broadcast taken at edge ``t1`` after the frame of edge
``t0`` as follows:

.. list-table::
   :header-rows: 1

   * - ``t1``
     - result
   * - ``t0 + 1`` to ``t0 + 90 + D``
     - ignored, STATUS.overrun set. The running frame and its replica are
       not changed.
   * - ``t0 + 91 + D`` or later
     - accepted. It starts the next frame, which gives exactly one
       rep_valid, after edge ``t1 + 96``. This holds also while the replica
       of frame ``t0`` is still being formed (``t1`` up to ``t0 + 95``),
       whose rep_valid follows edge ``t0 + 96`` as usual. pair_ready is then
       0 after edges ``t0 + 2`` to ``t1 + 96``.

The ec_pair layout of releases 1.0 and 1.1 gives no replica for a frame
accepted up to edge ``t0 + 94``. The functional ECO of release 1.2 mends it
(*Design review*, row S6).

Load-port map
~~~~~~~~~~~~~

One transfer is taken in every cycle in which ``ld_sel`` and ``ld_valid`` are 1.
A read is answered by ``ld_rvalid`` between 2 and 128 cycles later, in order.
The hub waits for each answer before it sends the next read.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000 to 0x3BF
     - COEF
     - read, write
     - unknown
     - byte ``b`` of coefficient ``i`` at ``4i + b``. Bytes 0 to 2 are held,
       and are 0 after a reset; the write of byte 3 stores the word of the
       address's coefficient.
   * - 0x400
     - CTRL
     - read, write
     - 0x00
     - bit 0 adapt. Writing 1 to bit 1 restarts the history count (reads 0).
   * - 0x401
     - DELAY
     - read, write
     - 0x02
     - D; a write of a value outside 2 to 4 is ignored
   * - 0x402
     - MU_ECHO
     - read, write
     - 0x0C
     - bits [4:0], step shift of the echo taps
   * - 0x403
     - MU_NEXT
     - read, write
     - 0x0C
     - bits [4:0], step shift of the NEXT taps
   * - 0x404
     - STATUS
     - read, write 1 to clear
     - 0x00
     - bit 0 history complete (read only), bit 1 load dropped, bit 2 overrun
   * - 0x405
     - SWEEP_MAX
     - read; a write clears
     - 0x00
     - the largest frame length since reset or since the last write

Other addresses read 0 and ignore writes.

A coefficient write (the write of byte 3, which stores the word) while
CTRL.adapt is 1 is dropped and sets STATUS bit 1,
because the LMS write-back owns the coefficient memory. With adaptation off a
coefficient write is always stored. A writer that clears CTRL.adapt must wait
for ``pair_ready = 1`` before it writes coefficients, because the words written
while an updating frame still runs are queued, and the partition holds no
more than 17 of them in time for the next frame. A coefficient read during a
frame may return the value before or after that frame's update.

Words are stored in the order in which their byte 3 was taken. A word is never
stored at the edge at which a frame reads the same coefficient: it is held for
one cycle, so that frame reads the old value. A frame uses a word exactly when
the word is stored before the edge at which the frame reads its coefficient.
For coefficient ``i`` that edge is ``t0 + 4 + k``:

.. list-table::
   :header-rows: 1

   * - taps
     - ``k``
   * - echo, ``i = 0`` to ``83``
     - ``i``
   * - echo, ``i = 84`` to ``167``
     - ``i - 84``
   * - NEXT, ``i = 168 + 24s + m``
     - ``s (24 + D) + m``

The edge that stores a word is not fixed at any port, because it depends on
the words still queued and on the traffic of the history memory, but it is
bounded. A word whose byte 3 is taken at edge ``T`` while ``q`` words are
queued ahead of it is stored no later than edge ``T + 20 + 2q``. While a frame
that updates runs, the bound counts from the edge after its last write instead
of ``T``. So a frame uses a word that these bounds store before the edge at
which the frame reads its coefficient, and never one taken at or after that
edge. A frame that updates never uses a word that is still queued after its
edge ``t0``. Every later frame uses the new value.

ec_top ports
------------

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
   * - clocks and resets
     - clk_dsp, clk_afe, pclk, rst_dsp_n, rst_afe_n, rst_apb_n
     -
   * - data
     - dsp_sym_valid, dsp_sym_ready, dsp_sym_data[19:0], dsp_out_valid,
       dsp_out_data[63:0], dsp_err_valid, dsp_err_data[55:0]
     - clk_dsp
   * - converter
     - afe_strobe, afe_rx_data[55:0], afe_tx_data[19:0]
     - clk_afe
   * - APB
     - apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0],
       apb_prdata[31:0], apb_pready, apb_pslverr, apb_irq
     - pclk
   * - test
     - test_mode, scan_en, scan_in[11:0], scan_out[11:0]
     - scan clock of each chain

Pair ``q`` occupies bits [5q+4:5q] of a symbol vector, [14q+13:14q] of a
receive or error vector and [16q+15:16q] of an output vector.

Each reset is asserted asynchronously and released through a synchronizer in its
own domain. Every port of a domain is idle while that domain's reset is applied:
``dsp_sym_ready``, ``dsp_out_valid``, ``apb_pready`` and ``apb_irq`` are 0 and
``afe_tx_data`` is 0.

Scan chains 0 and 1 are the top's clk_dsp flops, chain 2 its clk_afe flops and
chain 3 its pclk flops. Chains ``4 + 2q`` and ``5 + 2q`` are those of u_pair\ ``q``.

Clock grades
~~~~~~~~~~~~

clk_afe runs at 50 ns and pclk at 20 ns in both grades of the design. clk_dsp
runs at 7.142 ns (140 MHz) in ec_top and at 6.25 ns (160 MHz) in ec_top_160,
so the symbol period ``S`` is 112 clk_dsp cycles in the first grade and 128
in the second. A count written with ``S`` in this document follows the symbol
period. Every other count of ``clk_dsp`` cycles is fixed by the RTL and is
the same in both grades: the frame of ``90 + D`` cycles and the port timing
of ec_pair, the 512-cycle quiet time, the 112-cycle wait before the
converter start, the 5-cycle receive path, the 4 cycles in which a converter
reset reaches the data port, the gate waits and the 400 cycles in which the
equalizer returns an error.

Converter port
~~~~~~~~~~~~~~

The converter gives one strobe per symbol (every 16 ``clk_afe`` cycles). At the
``clk_afe`` edge that samples ``afe_strobe = 1`` the hub captures
``afe_rx_data`` and puts the next transmit vector on ``afe_tx_data``, which then
holds until the next strobe. After the link starts, the ``k``-th vector captured
is paired with the ``k``-th vector put out (slot ``k``). The converter and line
add a bulk delay of 2 symbols, so the echo of slot ``k`` is first seen in
receive vector ``k + 2`` and taps 0 and 1 are normally near zero.

Link start, slips and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link (both FIFOs and the broadcast) starts and restarts in this order:

#. Both FIFOs and the symbol queue are empty. ``afe_tx_data`` is 0 on every
   strobe and every receive vector is discarded.
#. For a quiet time of 512 ``clk_dsp`` cycles, ``dsp_sym_ready`` is 0 and every
   ``dsp_err_valid`` is dropped. Errors of outputs sent before a restart are
   therefore never paired with later outputs.
#. ``dsp_sym_ready`` rises. When 4 vectors have been accepted, symbol vector 0
   is broadcast (frame 0). The first strobe that the converter side sees at
   least 112 ``clk_dsp`` cycles later starts both FIFOs: it puts out vector 0
   and captures receive vector 0. The wait keeps frame 1 from starting inside
   frame 0, which takes at most 94 cycles, so it is the same 112 cycles in
   both grades (one symbol at 140 MHz, 0.875 of one at 160 MHz).
#. Each receive vector ``k`` read from the RX FIFO broadcasts vector ``k + 1``
   and leaves on ``dsp_out`` exactly 5 cycles after the read.

A slip is a strobe that finds the TX FIFO empty or the RX FIFO full, or a
broadcast that is due before its vector has been accepted. It increments
SLIP_COUNT, sets LINK_STATUS.slip and starts the sequence above again. Every
vector that was accepted and not yet sent is then discarded. A vector missing
at its broadcast is seen one symbol before the strobe that would find the TX
FIFO empty, so the quiet time of such a slip can start up to ``S`` cycles
before that strobe. The receive vector whose read found the vector missing
still leaves on ``dsp_out``, and no frame is started for the missing vector.

The release of ``rst_dsp_n`` or ``rst_afe_n`` also restarts the link and counts
as one slip, so after power-up SLIP_COUNT reads 1 and LINK_STATUS.slip is set
until software clears them. A reset of either domain alone resets both sides of
both FIFOs by a request and acknowledge between the domains, and both leave
reset together. A restart also writes a history restart into every partition
that is up, because its symbol history is no longer continuous.
``dsp_sym_ready`` and ``dsp_out_valid`` are 0 from at most 4 ``clk_dsp`` cycles
after ``rst_afe_n`` is asserted, because the reset reaches the ``clk_dsp`` side
through a synchronizer, and the vectors accepted in those cycles are discarded
with the rest.

``dsp_sym_ready`` is 0 while the TX FIFO holds 8 vectors, during the quiet
time, during a reset of either domain, and during a training as given under
*Training*. Apart from a slip or a reset, no vector that was accepted is lost.

Data port
~~~~~~~~~

A vector is accepted at each ``clk_dsp`` edge with ``dsp_sym_valid`` and
``dsp_sym_ready`` both 1. ``dsp_out_valid`` is a one-cycle pulse per receive
vector. For a pair that is up its lane carries ``sat16(4r - replica)``, for a
pair that is down its lane is 0.

``dsp_err_valid`` is a one-cycle pulse per error vector. Errors return in the
order of the outputs, one vector per output. The error of output ``m`` is on
time when it arrives before the read of receive vector ``m + D - 1``, which
starts frame ``m + D``. At the ports, the error is on time when
``dsp_err_valid`` is sampled at least 6 ``clk_dsp`` edges before the first edge
that samples ``dsp_out_valid = 1`` for output ``m + D - 1``. An error sampled
at the edge of that read, or later, is late. At nominal clocks that is at least
``S (D - 1) - 12`` cycles after ``dsp_out_valid`` of output ``m`` (100 cycles
at D = 2 and 324 at D = 4 at 140 MHz, 116 and 372 at 160 MHz). A late error
still takes its place in the order and increments LATE_COUNT. Lateness is
judged with the D held when the error arrives. A frame ``n`` uses ``e[n - D]``
with its own D whenever that error arrived before the read that starts the
frame, even if the error was counted as late. An error that arrives while no
output awaits one is dropped. The equalizer must return every error within 400
cycles of its output, so that no error of an output sent before a restart
arrives after the quiet time. At 160 MHz the deadline at D = 4 comes 28 cycles
before that limit.

APB registers
~~~~~~~~~~~~~

The registers are 32 bits wide at word addresses. Every register lives in the
``clk_dsp`` domain, and the APB side forwards each access by a handshake, so
``apb_pready`` is 0 for a few cycles of both clocks. While ``rst_dsp_n`` is
asserted, or the domain has not yet answered after its release, an access
completes with ``apb_pslverr = 1``, no effect and ``apb_prdata = 0``. Because
the registers and the partitions' copies are reset together, a read always
shows the values in use. After every release of ``rst_dsp_n`` the hub writes
DELAY, STEP and adapt into each partition as soon as its ``pair_ready`` rises,
before the first broadcast to it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - read
     - 0x45430001
     -
   * - 0x004
     - CAPS
     - read
     - see fields
     - [1:0] trainer column count, [15:8] echo taps (168), [23:16] NEXT taps
       per pair (24), [31:24] guard taps G (8)
   * - 0x008
     - CTRL
     - read, write
     - 0
     - [3:0] pair up, [7:4] adapt, one bit per pair
   * - 0x00C
     - DELAY
     - read, write
     - 2
     - [2:0] D; a value outside 2 to 4 completes with pslverr and no effect
   * - 0x010
     - STEP
     - read, write
     - 0x0C0C
     - [4:0] MU_ECHO, [12:8] MU_NEXT
   * - 0x014
     - LINK_STATUS
     - read, write 1 to clear
     - 0
     - [0] link running (read only), [1] slip
   * - 0x018
     - SLIP_COUNT
     - read; a write clears
     - 0
     - [15:0] slips, stops at 65,535
   * - 0x01C
     - LATE_COUNT
     - read; a write clears
     - 0
     - [15:0] late errors, stops at 65,535
   * - 0x020
     - TRAIN_CTRL
     - read, write
     - 0x02000000
     - [0] start (write 1; reads as busy), [5:4] pair, [25:16] window length,
       read back as written (0 and values over 512 give 512, 1 to 63 give
       64; use 320 or more, because windows near the order of 264 give
       inaccurate coefficients)
   * - 0x024
     - TRAIN_STATUS
     - read, write 1 to clear
     - 0
     - [0] busy (read only), [1] done, [2] refused
   * - 0x028
     - TRAIN_CYCLES
     - read
     - 0
     - [15:0] the most ``clk_dsp`` cycles of one step of the last solve,
       counted from its scalar phase, so without waits for capture samples
   * - 0x02C
     - TRAIN_PROGRESS
     - read
     - 0
     - [9:0] capture symbols solved so far
   * - 0x030
     - SWEEP_CYCLES
     - read; a write clears in every partition that is up
     - 0
     - one byte per pair, SWEEP_MAX of u_pair\ ``q`` in [8q+7:8q]; 0 for a pair
       that is down
   * - 0x040
     - IRQ_ENABLE
     - read, write
     - 0
     - [0] training done, [1] slip
   * - 0x044
     - IRQ_STATUS
     - read, write 1 to clear
     - 0
     - as IRQ_ENABLE; ``apb_irq`` is the OR of enabled bits
   * - 0x050
     - LD_ADDR
     - read, write
     - 0
     - [11:0] partition byte address, [17:16] pair. [11:0] increments after
       every LD_DATA access that completes without an error, wraps from
       0xFFF to 0 and keeps the pair.
   * - 0x054
     - LD_DATA
     - read, write
     - 0
     - [7:0] one byte at LD_ADDR of that pair's load port. A write
       completes only after the partition has taken its byte (edge ``T`` of
       *Load-port map*). LD_DATA must not write 0x400 to 0x403 (use CTRL,
       DELAY and STEP), because such a write changes the partition alone
       while the hub's error pairing keeps its own D. Writes to STATUS and
       SWEEP_MAX are allowed.

Bits outside the fields read 0 and are ignored on write (a DELAY write of 0x13
sets D = 3), and ``apb_paddr[1:0]`` is ignored. Unmapped addresses read 0 and
ignore writes, without an error. A write to a read-only register (ID, CAPS,
TRAIN_CYCLES, TRAIN_PROGRESS) completes without an error and changes nothing.
An access in flight when ``rst_apb_n`` is asserted may or may not take effect,
but it takes effect whole or not at all, and no other register changes. An
LD_DATA access that has reached the partition completes there and moves
LD_ADDR. A read in flight when ``rst_dsp_n`` is asserted returns either its
data or ``apb_pslverr = 1`` with ``apb_prdata = 0``. A write to CTRL, DELAY or
STEP while TRAIN_STATUS.busy is 1, and an LD_DATA access to a pair that is
down, complete with ``apb_pslverr = 1`` and no effect.

A write to DELAY or STEP, or a CTRL write that changes an adapt bit, takes
effect at one frame for every partition that is up and for the pairing of
errors. The hub applies the new values only in the first 64 ``clk_dsp`` cycles
after a frame has started, or while the link is not running, and holds LD_DATA
and SWEEP_CYCLES accesses while a change waits. Every frame therefore uses one
D, one MU_ECHO, one MU_NEXT and one adapt value, old or new, for all of its
taps and for both its error and its amplitudes. Every frame broadcast more than
``S - 64`` ``clk_dsp`` cycles (48 at 140 MHz, 64 at 160 MHz) after the access
completes on APB uses the new values, and no frame broadcast before the
access's setup phase does.

Pairs up and down
~~~~~~~~~~~~~~~~~

Setting a pair's bit in CTRL turns its regional clock gate on at once. Once
the gate has been on for 4 cycles and the partition's ``pair_ready`` is 1,
the hub writes its settings and a history restart, and broadcasts to it from
the next frame on. The hub does not wait for a rise of ``pair_ready``,
because a partition whose gate was turned off while idle still shows 1. Its replica is used once
the partition reports a complete history (256 frames).

Clearing the bit stops broadcasts and loads to that partition at once. The hub
then waits 4 cycles, longer than the registered round trip, and turns the gate
off at the first cycle with ``pair_ready = 1``. A frame that was running
therefore finishes first. An enable that turns on does not wait for
``pair_ready``. Every regional gate is held on while ``rst_dsp_n`` is asserted
and for 8 cycles after its release.

The trainer's gate turns on at once with a TRAIN_CTRL write that starts a
training, at least 4 cycles before the hub switches to the pattern. It stays
on until the training has ended, with done or refused, and then turns off
once the hub has waited 4 cycles and the trainer is idle. A start that is
refused at once, because its pair is down or a training runs, leaves the
gate as it is.

Training
~~~~~~~~

Writing TRAIN_CTRL with bit 0 set starts a training of the named pair, which
must be up; otherwise TRAIN_STATUS.refused is set. The hub stops accepting
``dsp_sym``, sends every vector already accepted, and then transmits the
training pattern on all four pairs: pair ``p`` sends ``s[n]`` and pair
``p + 1 + j`` sends ``s[n - 176 - 32j]``, where ``s[n]`` is the training
sequence and ``s[n] = 0`` (code) for ``n < 0``. It captures the receive samples
of pair ``p`` for ``n = 320`` to ``831`` and switches back to ``dsp_sym`` once
the vector of ``n = 831`` has been sent. The hub clears the partition's adapt
bit as soon as the capture is complete, so the pair does not adapt while the
trainer solves, and CTRL keeps the value written. The trainer solves the
least-squares problem over the capture and loads the 240 coefficients through
the load port. The hub then restores adapt from CTRL and sets
TRAIN_STATUS.done. A TRAIN_CTRL write while busy is 1 changes no field,
completes without an error, and with bit 0 set also sets TRAIN_STATUS.refused.
A start written once busy has fallen is taken, also in the few cycles in which
the hub still ends the last training, and then waits for that end.

While busy is 1, an LD_DATA write to the pair under training completes with
``apb_pslverr = 1`` and no effect, and LD_ADDR stays. LD_DATA reads of that
pair are served and may return a coefficient before or after its load. The
load writes all four bytes of every word, so it replaces the bytes that the
partition holds from earlier LD_DATA writes (*Load-port map*). After a
training has loaded a pair, an LD_DATA write of byte 3 of a coefficient of
that pair therefore completes with ``apb_pslverr = 1`` and no effect until
bytes 0, 1 and 2 have each been written through LD_DATA again, or until
``rst_dsp_n`` is asserted.

The pattern is taken into the TX FIFO once the link's quiet time has ended,
and its vectors count toward the prefill of 4 vectors, so the link starts
without ``dsp_sym``. The pattern starts when its vector ``n = 0`` is taken. A
slip or a reset of ``rst_afe_n`` after that, during the pattern or the
capture, ends the training. The trainer then runs the solve of its window to
the end with zeros for the missing samples, no coefficient is loaded, and
TRAIN_STATUS.busy falls at the edge that sets TRAIN_STATUS.refused. That edge
comes at most ``(L + 264) C + L + 2,640`` ``clk_dsp`` cycles after the slip or
the release of ``rst_afe_n``, with the window ``L`` in use and the step length
``C`` of TRAIN_CYCLES (4,130, 2,150 and 1,535 cycles at one, two and three
trainer columns in ec_top, 4,529, 2,351 and 1,670 in ec_top_160). A restart before the pattern has started does not end the
training. This covers a training started while ``rst_afe_n`` is asserted,
during a restart or during its quiet time. The pattern then starts from
``n = 0`` once the quiet time has ended, and the training goes on as usual.

The cycles that the hub and the trainer take between these steps are not
fixed at any port, and neither is the frame at which the partition first uses
the new coefficients. The order is fixed:

* TRAIN_STATUS.busy reads 1 from the first read after the start write and
  falls at the edge that sets TRAIN_STATUS.done. A training that starts leaves
  done and refused as they are, so clear them before the start to see those
  of the new training.
* TRAIN_PROGRESS never falls during a training and reads 512 once done is set.
* ``dsp_sym_ready`` is 0 from the completion of the TRAIN_CTRL write that
  starts a training until the last pattern vector has been taken, or until a
  slip or a reset of ``rst_afe_n`` ends the pattern.
* The partition's adapt bit is 0 while its coefficients are loaded and equals
  its CTRL bit again when done is set.
* The loaded coefficients are exactly those of the fixed-point trainer model
  for the same capture and window.

The training sequence comes from a Fibonacci LFSR with the polynomial
``x^15 + x^14 + 1``, seeded with all ones, that is stepped 5 times per symbol.
Each step shifts the state left by one and puts ``bit14 XOR bit13`` into bit 0.
``s[n]`` is the code in the low 5 bits of the state after the 5 steps of symbol
``n``.
