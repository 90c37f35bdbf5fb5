Trainer
=======

The trainer computes the 240 coefficients of one pair at link start-up. While
all four pairs send the training pattern, it takes a capture of 512 receive
samples of the pair under training, solves a least-squares problem over the
last ``L`` of them, and writes the result into that pair's partition through
the load port. ``L`` is the window length of TRAIN_CTRL. The hub starts the
trainer and forwards its status to the registers TRAIN_CYCLES and
TRAIN_PROGRESS. What the hub does around a training (pattern, capture timing,
the adapt bit) is given in the interface specification, section Training.

The trainer is a small vector engine in the top's trainer clock region. A
sequencer runs the recursion as one fused pass over five stored vectors per
capture symbol, on ``COLUMNS`` multiply-accumulate columns (1, 2 or 3, the
parameter TRAIN_COLUMNS), a scalar unit with a divider, and four single-port
256 x 64 SRAMs.

Problem
-------

Capture sample ``c`` (``c = 0`` to ``511``) is receive sample ``n = 320 + c``.
Its regressor is the amplitude of the training sequence at ``N = 264`` delays::

   x(c) = [ a(s[n]), a(s[n-1]), ..., a(s[n-263]) ],   a = 2s + 1

``N = 240 + 3G`` with ``G = 8`` guard taps. The composite index ``m`` holds the
echo at ``m = 0`` to ``167`` and the NEXT of pair ``p+1+j`` at
``m = 176 + 32j + k`` (``k = 0`` to ``23``). The guards ``m = 168`` to ``175``,
``200`` to ``207`` and ``232`` to ``239`` take the part of each response that
runs past its segment, and are not loaded.

The trainer solves

.. code-block:: none

   w = argmin  sum over c = 512-L .. 511 of (r(c) - w' x(c))^2  +  delta |w|^2

with ``delta = 256``. The regularization keeps the problem defined for windows
shorter than ``N`` and moves the weights at ``L = 512`` by at most 0.056
receive LSB per unit amplitude. Window values of 0 and above 512 select 512,
and values from 1 to 63 select 64. The window is latched at ``start``.

Tap ``i`` is loaded from ``w[m(i)]`` as ``h = sat32(round(4 w 2^20))``, the
coefficient format of the interface specification, in four bytes, least
significant first, at addresses ``4i`` to ``4i + 3``.

Algorithm
---------

The solver is a sliding-window fast transversal filter. Each capture symbol is
one step that adds the regressor ``x(c)`` to the window and removes
``x(c-L)``. It keeps five vectors of ``N + 1 = 265`` entries:

.. list-table::
   :header-rows: 1

   * - vector
     - meaning
   * - ``A``
     - forward predictor, ``A[0] = 1``
   * - ``B``
     - backward predictor, ``B[N] = 1``
   * - ``k``
     - gain of the newest regressor, ``R(c)^-1 x(c)``
   * - ``g``
     - gain of the regressor that left, ``R(c)^-1 x(c-L)``
   * - ``w``
     - weights

``R(c)`` is ``delta I`` plus the sum of ``x x'`` over the window. A step
computes, entry by entry and in this order (``ks`` and ``gs`` are ``k`` and
``g`` moved down by one entry, with 0 in entry 0):

.. code-block:: none

   A  = A - ks eta1 + gs eta2
   K  = ks + A phi1            G = gs + A phi2
   B  = rho B - sigma1 K + sigma2 G          (B[N] = 1)
   k  = K - B kappa1           g = G - B kappa2
   w  = w + k e1 - g e2

``K`` and ``G`` are the gains extended to order ``N + 1``. They are never
stored. The scalars come from the scalar unit, from inner products that the
previous pass formed with its own results (the regressors here have ``N + 1``
entries where they meet ``A`` and ``B``):

.. code-block:: none

   eta   = A . x(c), A . x(c-L)                   forward a priori errors
   zeta  = B . x(c), B . x(c-L)                   backward a priori errors
   M     = [k . x(c-1), g . x(c-1); g . x(c-1), g . x(c-1-L)]
   eps1  = eta1 - m11 eta1 + m12 eta2             forward a posteriori errors
   eps2  = eta2 - m12 eta1 + m22 eta2
   Ef    = Ef + eta1 eps1 - eta2 eps2             forward error energy
   phi   = eps / Ef
   kappa = last entries of K and G
   rho   = 1 / (1 - kappa1 zeta1 + kappa2 zeta2),  sigma = rho zeta
   e1    = d(c) - w . x(c),  e2 = -w . x(c-L)

Stabilization
~~~~~~~~~~~~~

A plain fast transversal filter propagates the conversion factor and the
backward a priori error by recursion, and its rounding errors then grow without
bound. This design computes both directly instead. The 2 x 2 likelihood matrix
``M`` and the backward errors ``zeta`` are inner products of the stored vectors
with the regenerated regressors, formed in the same pass as the vectors, so no
recursion carries them. Only the forward energy ``Ef`` is recursive. With
``lambda = 1`` nothing decays, so errors in the gains still grow during the
sliding phase. The growth is small when ``L`` is well above ``N`` and large
when ``L`` is close to ``N``, where the problem itself is nearly singular (see
Accuracy).

Start of the recursion
~~~~~~~~~~~~~~~~~~~~~~

The recursion needs a prewindowed start, in which the regressor is zero before
the first step. The trainer therefore starts at ``c0 = 249 - L`` with the
regressor set to zero for ``c < c0``. That is exactly early enough for every
regressor of the final window to be complete. The first ``263`` samples of the
run carry a desired value of zero and have all left the window by ``c = 511``,
so the result is the least-squares solution of the final window alone. Only
capture samples ``c >= 512 - L`` are used. A solve takes ``L + 263`` steps and
one first pass that writes the initial vectors (``A = [1, 0, ...]``,
``B = [..., 0, 1]``, ``k = g = w = 0``, ``Ef = delta``).

Number format
-------------

Every stored value is a 32-bit two's complement fixed-point number with the
fraction bits below. The gains and predictors are independent of the received
data, so their range follows from the training sequence alone. The largest
values in the table were found by running the double-precision recursion at
windows 64, 128, 200, 256, 264, 272, 300 and 512. Fixed point was chosen over
block floating point because every range fits 32 bits with margin, so the
columns need no normalization logic. The cost is precision for small values:
at ``L = 512`` the gains stay far below their largest value and keep about 19
significant bits, which sets the arithmetic error given under Accuracy.

.. list-table::
   :header-rows: 1

   * - quantity
     - fraction bits
     - range
     - largest value seen
   * - ``A``, ``B``, denominator of ``rho``
     - 29
     - 4
     - 1.55
   * - ``k``, ``g``, ``K``, ``G``, ``kappa``
     - 32
     - 0.5
     - 0.17
   * - ``w``
     - 24
     - 128
     - 59
   * - ``eta``, ``zeta``, ``eps``, ``M``, ``sigma``
     - 21
     - 1024
     - 514
   * - ``phi``
     - 30
     - 2
     - 0.15
   * - ``rho``
     - 24
     - 128
     - 2.4
   * - ``Ef``
     - 11
     - 1,048,576
     - 112,000 (largest possible 492,288)
   * - ``e``
     - 16
     - 32,768
     - 14,800

Each vector operation is one accumulation of 32 x 32 products in a 68-bit
accumulator, started from the first operand shifted left by the operation's
shift, then rounded half up and saturated:
``y = sat32((acc + 2^(s-1)) >>> s)``. The formats are chosen so that every
product of one operation has the same weight.

.. list-table::
   :header-rows: 1

   * - operation
     - shift ``s``
   * - ``A``
     - 24
   * - ``K``, ``G``, ``kappa``
     - 27
   * - ``B``
     - 24
   * - ``k``, ``g``
     - 29
   * - ``w``
     - 24
   * - ``eps``
     - 21
   * - ``Ef``
     - 31
   * - denominator of ``rho`` (from ``2^53``)
     - 24
   * - ``sigma``
     - 24

Inner products are exact sums in 48 bits and are then rounded to their scalar
format in the same way (shift 8 for ``eta`` and ``zeta``, 11 for ``M``, 8 for
``e`` after the sample is placed at weight ``2^24``). The divider gives the
quotient of the magnitudes truncated toward zero, with the sign applied after,
and saturates it to 31 bits: ``phi = (|eps| 2^20) / Ef`` and
``rho = 2^53 / den``. ``Ef`` and the denominator are kept at 1 or more. Entry
``N`` of ``B`` is forced to 1 and entry ``N`` of ``k``, ``g`` and ``w`` to 0 in
every pass.

Memory map
----------

Each 64-bit word holds two consecutive entries, the lower index in bits
[31:0]. A vector takes 133 words. Two vectors would need 266 words, more than
one SRAM holds, so ``w`` is split between the SRAMs of ``A`` and ``B``, and the
capture sits beside the gains.

.. list-table::
   :header-rows: 1

   * - SRAM
     - addresses
     - contents
   * - 0
     - 0x00 to 0x84
     - ``A``
   * - 0
     - 0x85 to 0xC7
     - ``w`` words 0 to 66
   * - 1
     - 0x00 to 0x84
     - ``B``
   * - 1
     - 0x85 to 0xC6
     - ``w`` words 67 to 132
   * - 2
     - 0x00 to 0x84
     - ``k``
   * - 2
     - 0xC0 to 0xFF
     - capture words 0 to 63
   * - 3
     - 0x00 to 0x84
     - ``g``
   * - 3
     - 0xC0 to 0xFF
     - capture words 64 to 127

A capture word holds four samples, sample ``4q + i`` in bits
[16i+13:16i]. In all, 793 of the 1,024 words are used.

A full capture word waits in a register until a cycle in which the pass
leaves its SRAM free, and is written then. Captured samples arrive once a
symbol, so the word is always written before the next one fills. After an
aborted training the hub feeds the rest of the 512 samples as zeros, much
faster, and sends each only while the trainer's ``cap_ready`` shows that no
waiting word can be overwritten.

Pass schedule
-------------

A pass walks the vectors in groups of ``COLUMNS`` words, so ``2 COLUMNS``
entries at a time. Column ``j`` owns word ``j`` of the group and works on its
two entries in turn. Each column has a pipelined 32 x 32 multiply-accumulate
(MAC) for the vector updates and a 32 x 6 regressor MAC for the nine inner
products, which run side by side. A MAC result can be used 4 cycles after its
last product is issued. The group period is 30 cycles, and 31 at three
columns:

.. list-table::
   :header-rows: 1

   * - cycle
     - vector MAC (low entry, high entry)
     - regressor MAC
     - SRAM access (from the cycle shown, one word per column)
   * - 0 to 3
     - ``A`` (2 products each)
     -
     - read ``w`` of this group from cycle 0
   * - 5 to 8
     - ``K``, ``G``
     - ``eta``
     - write ``A`` from 7, then read ``A`` of the next group
   * - 9 to 14
     - ``B`` (3 products each)
     -
     -
   * - 15 to 19
     - ``k``, ``g``
     - ``zeta``
     - write ``B`` from 18, then read ``B`` of the next group
   * - 20 to 23
     - ``w`` (2 products each)
     - ``M``
     - write ``k`` from 22 and ``g`` from 23, then read them for the next
       group
   * - 24 to 29
     -
     - ``M``, ``e``
     - write ``w`` from 27

Each read lands in the column's working registers two cycles after it is
issued, once the group has used and written the word it replaces, so the
columns need no second set of registers. The gain ``g`` of the next group
lands in cycle 30 at three columns, which sets their longer period. An SRAM is
never read and written in the same cycle, and it sees at most ``4 COLUMNS``
accesses in a group. The pass adds a prologue of 8 cycles, which reads the
first group and walks the sequence generators, and an epilogue of 4 cycles,
which drains the regressor MAC.

The scalar unit uses the MAC of column 0 and a one-bit-per-cycle divider (33
cycles a quotient). Its program takes 128 cycles per step. The nine inner
products are rounded one per cycle in cycles 0 to 8, the capture sample is
read in cycle 0, and the chain ``eps``, ``Ef``, ``phi1``, ``phi2``, ``kappa``,
denominator, ``rho`` and ``sigma`` follows.

The divider takes its operands in a cycle in which ``start`` is 1, which the
program gives only while the divider is idle. The divider is busy from the
edge that takes the operands, forms one quotient bit at each of the next 31
edges, and raises ``done`` for the cycle before the 32nd edge. At that edge
the scalar unit writes the quotient into its target and the divider becomes
idle. This is the only write of a quotient, so the target keeps it until its
next division or until the trainer is idle again. A step starts three
divisions, and each quotient is used 33 cycles after its start:

.. list-table::
   :header-rows: 1

   * - target
     - start, scalar cycle
     - written at the end of scalar cycle
     - first used in scalar cycle
   * - ``phi1``
     - 15
     - 47
     - 48, for ``kappa1``
   * - ``phi2``
     - 48
     - 80
     - 81, for ``kappa2``
   * - ``rho``
     - 90
     - 122
     - 123, for ``sigma1``

A step therefore takes ``128 + 8 + P ceil(133 / COLUMNS) + 4`` cycles, with
the group period ``P``. The table is printed by the trainer model
(``python3 model/trainer_model.py``):

.. list-table::
   :header-rows: 1

   * - columns
     - groups
     - cycles per capture symbol
     - limit (8000 / columns)
     - solve at ``L = 512``, cycles
   * - 1
     - 133
     - 4,130
     - 8,000
     - 3,208,018
   * - 2
     - 67
     - 2,150
     - 4,000
     - 1,671,538
   * - 3
     - 45
     - 1,535
     - 2,666
     - 1,194,298

Every column count meets its limit. The solve time counts the setup of the
sequence generators, the first pass, ``L + 263`` steps and the load with
``ld_ready`` held at 1.

Operation
---------

A training runs as follows.

#. ``start`` latches the window and raises ``busy``. TRAIN_CYCLES and
   TRAIN_PROGRESS clear.
#. The two sequence generators are stepped to the newest symbol of the first
   pass (570 cycles). One follows the regressor that enters the window and one
   the regressor that leaves it. Each pass walks them back through the
   history, so only the capture is stored.
#. The first pass writes the initial vectors, and the steps follow. A step
   whose capture sample has not yet been stored waits before its scalar phase.
   The solve therefore overlaps the capture, and at ``L = 512`` the 263 steps
   that need no sample take longer than the whole capture.
#. After step 511 the 240 coefficients are sent on the load port in tap order,
   one byte per accepted transfer.
#. ``done`` pulses for one cycle after the last byte is accepted, in the same
   cycle in which ``busy`` falls.

A ``start`` while ``busy`` is 1 is ignored. Capture samples are taken only
while ``busy`` is 1, and samples after the 512th are ignored. Capture writes use
SRAM cycles that the pass leaves free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - clk, rst_n
     - in
     - 1 each
     - trainer region clock, synchronized ``rst_dsp_n``
   * - start
     - in
     - 1
     - one-cycle pulse that begins a training
   * - window
     - in
     - 10
     - window length ``L``
   * - cap_valid, cap_data
     - in
     - 1, 14
     - one raw receive sample, for ``n = 320`` to ``831`` in order
   * - busy, done
     - out
     - 1 each
     - see Operation
   * - symbol_cycles
     - out
     - 16
     - the largest number of cycles of one step in the last solve, counted
       from its scalar phase to the end of its pass
   * - progress
     - out
     - 10
     - ``c + 1`` after step ``c`` for ``c >= 0``, 0 before
   * - ld_valid, ld_addr, ld_wdata, ld_ready
     - out, out, out, in
     - 1, 12, 8, 1
     - load-port master; a byte is taken when ``ld_valid`` and ``ld_ready``
       are 1

The hub shows ``symbol_cycles`` in TRAIN_CYCLES[15:0] and ``progress`` in
TRAIN_PROGRESS[9:0]. Every step takes the same number of cycles, so
TRAIN_CYCLES equals the cycle table's figure for the built column count.

Accuracy
--------

The model channel of the specification and a noise uniform in -2 to 2 give the
figures below, in receive LSBs per unit amplitude (one such LSB is
``2^22`` in the coefficient format). "Fixed vs direct" is the largest
difference between the trainer's weights and a direct double-precision solution
of the same regularized problem. The double-precision form of the recursion
matches the direct solution within 2.5e-13 at ``L = 512``.

.. list-table::
   :header-rows: 1

   * - window
     - fixed vs direct
     - direct vs channel
     - loaded taps vs channel
   * - 512
     - 6.6e-4
     - 0.468
     - 0.468
   * - 384
     - 3.2e-3
     - 0.516
     - 0.516
   * - 320
     - 1.7e-2
     - 0.556
     - 0.557
   * - 264
     - 5.3
     - 1.035
     - 5.24
   * - 200
     - 2.5e-2
     - 13.8
     - 13.8
   * - 128
     - 1.1e-2
     - 21.4
     - 21.4
   * - 64
     - 7.8e-3
     - 26.1
     - 26.1

Outside the windows 248 to 280 the arithmetic error is below a tenth of the
error that the exact solution itself has against the channel. Within about 16
of ``N`` the sliding-window recursion amplifies its rounding errors by up to
``10^7`` and the result is not usable. Windows below about 250 hold fewer
samples than unknowns and give poor coefficients in any arithmetic. Use a
window of 320 or more, and the default of 512 where the training time allows.

Error bound against the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``L = 512`` every loaded tap ``t`` must lie within

.. code-block:: none

   |leak(t) + shrink(t)| + 4 sd(t) + 0.002

of the channel. ``leak`` is the part of another response that falls on the
tap: the echo past delay 175 on NEXT segment 0, and the NEXT tails past
``k = 31`` on the next segment (up to 0.47). ``shrink`` is the exact bias of the
regularization. ``sd`` is the standard deviation of the estimate from the
noise, the rounding of the receive samples and the tail of the last NEXT
segment past ``k = 23``, which has no guard and falls outside the order
(903 LSB squared, far more than the noise). The last term covers the
arithmetic. The bound is at most 0.85 and the largest error is 0.468, at a NEXT
tap.

Without guard taps (``N = 240`` and the pattern delays ``168 + 24j``), the NEXT
taps come out with an rms error of 0.282 and a largest error of 0.900, against
0.131 and 0.468 with the guards, and two of them fall outside the bound above.

Size
----

A trial synthesis of the trainer alone, at the slow corner (1.08 V, 125 C)
with the 7.142 ns clock, gave the figures below. They are estimates before
placement and scan. Each column adds about 13,500 cells, of which the 32 x 32
MAC is about 6,000, so the column count dominates the size of the top.

.. list-table::
   :header-rows: 1

   * - columns
     - cells
     - registers
   * - 1
     - 22,244
     - 3,116
   * - 2
     - 35,434
     - 4,509
   * - 3
     - 49,675
     - 5,899

With the hub's 9,914 cells from the same trial, ec_top's own logic comes to
about 32,000 cells at one column, 45,000 at two and 60,000 at three. Every
column count meets its cycle limit, so the count nearest the plan's 17,000
cells is chosen: TRAIN_COLUMNS is 1. No column count reaches the plan's
estimate, because one 32-bit column with its scalar unit is already larger
than the whole top was estimated to be.

Verification
------------

The trainer model runs the recursion in double precision and in the fixed-point
format, checks both against the direct solution, checks the loaded taps against
the bound, and prints the cycle table. It exits with 1 when a check fails. A
run with noise of -40 to 40 (``--noise 40``) fails the bound check, as it
should. ``coefficients(capture, window)`` in the model returns the 240 words
for any capture, and ``make_capture`` builds the capture of the model channel.

In every run of the top's testbench, ``make checkers`` binds a checker to the
trainer that holds the divider to the start, busy, done and write timing of
Pass schedule and to the quotient of Number format, and fails a quotient that
is written again after its result was taken.

The fixed-point model is bit-exact to the RTL. In simulation the RTL loaded the
same 960 bytes as the model, and TRAIN_CYCLES equal to the cycle table, at
windows 512, 400, 300, 264, 200, 128 and 64 over the three column counts
(every count at 512). At ``L = 512`` the solve takes 3.21 million cycles at one
column and 1.67 million at two, which the simulator ran in about 6 and 4
seconds for the trainer alone.
