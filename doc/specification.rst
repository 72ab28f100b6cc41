Otaru-AFC specification
=======================

Otaru-AFC tracks carrier frequency and chip timing for a dual-carrier WCDMA/HSPA receiver with two antennas. Four copies of one hardened partition, ``afc_stream``, each take the samples of one carrier on one antenna, derotate them, keep 256 chips of history, and interpolate early, prompt and late points for every finger. They despread the common pilot (CPICH) and report, for every finger and pilot symbol, the early-minus-late energy, the prompt energy and the cross product of successive prompt symbols. The top level, ``otaru_afc``, closes one timing loop for every finger of each carrier, forms a frequency error weighted by pilot energy over all fingers and antennas, and runs a second-order crystal loop that sets the rotator word of all four partitions and a 14-bit TCXO control word. A register ring on its own clock configures it.

The design is built on IHP SG13G2 at 138.24 MHz, which is 36 core cycles for each chip at 3.84 Mcps. Ports, registers and cycle numbers are given in the interface document. This document gives the arithmetic and the structure behind them, and derives the sizes and margins.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``FINGERS``
     - 8 (6 to 10 allowed)
     - fingers per carrier, set once in ``rtl/afc_params.vh`` and read by both levels
   * - chip rate
     - 3.84 Mcps
     - 36 core cycles per chip
   * - sample rate
     - 8 samples per chip
     - one beat of two samples in every nine cycles
   * - history
     - 512 words of 4 samples
     - 2,048 samples, 256 chips
   * - ``D_MIN``, ``D_MAX``
     - 768 and 130,048 (1/64 sample)
     - finger delay range, 1.5 and 254 chips

Partition
---------

Sample input
~~~~~~~~~~~~

The partition registers ``smp_data`` and ``smp_valid`` at its west edge. A beat in any cycle of window ``w`` holds samples ``2w`` and ``2w+1`` (interface document, *Time base*). Filing samples by window, not by arrival order, keeps the two antennas of a carrier on the same air time whatever cycle each stream starts in. A window that ends without a beat gives two zero samples and a ``pstat_gap`` pulse. A second beat in a window is dropped with a ``pstat_drop`` pulse.

NCO and derotator
~~~~~~~~~~~~~~~~~

A 24-bit phase accumulator steps once for every sample. With ``R(w)`` the value of ``rot_word`` at the partition's port in cycle ``9w - 12`` (0 for cycles before cycle 0), the phase of sample ``n`` is

.. code-block:: text

   ph(0)   = 0
   ph(n+1) = ph(n) + R(floor(n/2))          (modulo 2^24, rot_word sign-extended)

so the rotator word is taken one window ahead of the samples that it steps, and the phasor is ready before the beat arrives. The phase index of sample ``n`` is ``t = ph(n)[23:16]``. A 64-entry quarter-wave table holds ``T[i] = round(127 sin(2 pi (i + 0.5) / 256))``:

.. code-block:: text

   T = 2 5 8 11 14 17 20 23 26 29 32 35 38 41 44 47 50 53 56 58 61 64 67 69 72 74 77 79 82 84 86 89
       91 93 95 97 99 101 103 105 106 108 110 111 113 114 115 117 118 119 120 121 122 123 124 124 125 125 126 126 127 127 127 127

   SIN(t) = T[i], T[63-i], -T[i], -T[63-i]   for quadrant q = t[7:6] = 0, 1, 2, 3, with i = t[5:0]
   COS(t) = SIN((t + 64) mod 256)

The half-step offset in the table rotates every sample by the same 0.7 degrees, which no loop sees. With ``C = COS(t)`` and ``S = SIN(t)``, the derotated sample is

.. code-block:: text

   yI = sat8((xI*C + xQ*S + 64) >>> 7)
   yQ = sat8((xQ*C - xI*S + 64) >>> 7)

where ``>>>`` is an arithmetic shift (rounding toward minus infinity) and ``sat8`` saturates to -128 to 127. A zero sample stays zero.

History
~~~~~~~

Word ``n`` holds samples ``4n`` to ``4n+3``, sample ``4n+j`` in bits ``16j+15:16j`` with I in the low byte. It is written to bank ``n % 2`` at address ``(n >> 1) % 256``. Each bank is an ``afc_history_bank`` wrapper around one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` with its address and control registered beside it and a capture register on ``A_DOUT``. Its BIST inputs are tied off, ``A_DLY`` is tied to 1, and ``test_mode`` holds ``A_MEN`` low, so scan shift and capture can neither write nor read a bank.

A word is complete when the beat of its second window arrives, or at the last cycle of that window if no beat came. The derotated word stands in the bank's input register four cycles after the completing beat is presented, and the bank writes it in that cycle or in one of the next three in which it is not read. It can therefore be read by a read presented eight cycles after the completing beat, which is the limit. The latency probe measures 8 over every arrival phase and group parity.

The history is not cleared at reset. No finger can be applied before frame 256 (section *Configuration*), and by then every word has been written since the reset, so nothing that a finger reads is older than the reset.

Read schedule
~~~~~~~~~~~~~

A free-running 36-cycle frame gives finger ``f`` slots ``3f``, ``3f+1`` and ``3f+2``. Its group in frame ``k`` starts in cycle ``t = 36k + 3f``. With the finger's position ``p`` (20 bits, 1/64 sample), the prompt's integer sample is ``x = floor(p/64) mod 2048`` and its fraction is ``mu = p mod 64``. The three points use samples ``x-5`` to ``x-2`` (early), ``x-1`` to ``x+2`` (prompt) and ``x+3`` to ``x+6`` (late), which lie in words ``a`` to ``a+3`` with ``a = floor((x-5)/4) mod 512``.

.. list-table::
   :header-rows: 1

   * - cycle
     - bank ``a % 2``
     - bank ``(a+1) % 2``
     - window in the capture registers one cycle later
   * - ``t``
     - word ``a``
     - word ``a+1``
     - early
   * - ``t+1``
     - word ``a+2``
     - free
     - prompt
   * - ``t+2``
     - free
     - word ``a+3``
     - late

Each bank is free in one cycle of every group and in every idle slot. A group with ``a`` odd followed by one with ``a`` even reads bank 0 in three consecutive cycles, so a write waits at most three cycles, and the write latency above allows for it.

Read pipeline
~~~~~~~~~~~~~

Counting from the edge at which the bank captures the group's first address (the end of cycle ``t``):

.. list-table::
   :header-rows: 1

   * - edge
     - prompt point
   * - 0
     - first read (words ``a`` and ``a+1``)
   * - 1
     - second read (word ``a+2``)
   * - 2
     - capture registers hold the prompt window
   * - 3
     - alignment: four consecutive samples from the two captured words
   * - 4
     - branch filters ``d0`` to ``d3``
   * - 5, 6, 7
     - Horner stages
   * - 8
     - round and saturate into the partition's chip register at its east edge
   * - 9
     - the top's chip register at its east edge

The early point runs one cycle ahead and the late point one cycle behind, through the same stages. The prompt leaves the top in cycle ``t + 10``. From the edge that launches the read to the edge that registers the prompt at the top's east edge, that is 9 cycles. Counted from the cycle in which the address is on the bank's pins to the cycle in which the prompt is on the port, as the latency probe (``scripts/latency_probe``) counts, it is 10, which is the limit.

Interpolator
~~~~~~~~~~~~

For four consecutive samples ``y-1``, ``y0``, ``y1`` and ``y2`` (the I parts and the Q parts separately) and ``mu`` from 0 to 63, the interpolator evaluates twice the cubic Catmull-Rom polynomial between ``y0`` and ``y1`` at ``mu/64``, in Farrow form. The branch filters need only shifts and adds:

.. code-block:: text

   d3 = -y-1 + 3 y0 - 3 y1 + y2        (11 bits)
   d2 = 2 y-1 - 5 y0 + 4 y1 - y2       (12 bits)
   d1 = y1 - y-1
   d0 = 2 y0

   h2 = ((d3 * mu + 32) >>> 6) + d2
   h1 = ((h2 * mu + 32) >>> 6) + d1
   h0 = ((h1 * mu + 32) >>> 6) + d0
   point = sat10(h0)                    (-512 to 511)

Each Horner stage is one multiply by the 6-bit ``mu`` (11 by 6 bits in the first, 13 by 6 in the others) and one add.

Finger timing
~~~~~~~~~~~~~

Each finger holds its position ``p``, an enable, and a pending assignment. The frame time is ``T(k) = 512 k mod 2^20``, and the finger's delay in frame ``k`` is ``d = T(k) - p``, taken as a signed 20-bit number.

* An applied assignment with delay ``D`` sets ``p = T(k) - clamp(D)``.
* Otherwise ``p`` advances by one chip in every frame, plus the timing step if one applies at this group: ``p(k) = p(k-1) + 512 + step``.
* If ``d < D_MIN`` then ``p = T(k) - D_MIN``, and if ``d > D_MAX`` then ``p = T(k) - D_MAX``, with a ``pstat_clamp`` pulse within 16 cycles of the group. An assignment outside the range is clamped and flagged the same way.

A step moves the prompt by at most 32 units, so consecutive reads of a finger lie 480 to 544 units apart, and the path's chips are 512 units long. The prompt therefore reads the next chip of its path in every frame, whether the path drifts or not, and the finger's code steps exactly once per group, except at the group that applies an assignment. The position's chip field is not a chip count of the path. A finger that follows a drifting path moves its position across multiples of 512 while it still reads consecutive chips, and a finger that leaves its path's chip centre is pulled back by its own loop, because its early and late points despread only against the chip that its code gives.

The minimum delay follows from the write latency and the window in which the beat can fall. Word ``n`` is complete at the latest with a beat in cycle ``18n+17``, the last cycle of window ``2n+1``, or with no beat at all, so it can be read from cycle ``18n+25``. The late point reads word ``a+3 = floor((x+7)/4)`` in cycle ``36k+3f+2``, which is at least ``36k+2``, so ``18(a+3) + 25 <= 36k + 2`` must hold for finger 0. That needs ``a+3 <= 2k-2``, or ``x <= 8k - 12``, so ``D_MIN`` is 12 samples (768, 1.5 chips). A directed test holds a finger at exactly ``D_MIN`` with the beats at each of the nine window phases.

The maximum delay follows from the 512-word history. Word ``a+512`` overwrites word ``a``, and can be written as early as cycle ``18(a+512)+13``, four cycles after a beat in the first cycle of window ``2(a+512)+1``. The last group of a frame reads word ``a`` in cycle ``36k + 3(FINGERS-1)``, at most ``36k+27`` at 10 fingers. So ``a >= 2k - 511``, or ``x - 5 >= 8k - 2044``, and the delay may be at most 2,039 samples. Steps apply only between groups, and each group is clamped, so no drift needs a margin. ``D_MAX`` is 254 chips (130,048), which keeps one group's window (12 samples) and 7 samples in hand.

Configuration
~~~~~~~~~~~~~

Fields 1 to 4 of the configuration bus write one staging record in the partition. A field-0 write copies it, with the delay and enable, into the finger's pending assignment, and a later field-0 write to the same finger replaces it. A pending assignment is applied at the first frame ``k`` that is a multiple of 256 and starts at least four cycles after the write (interface document, *Configuration bus*). Applying at symbol boundaries of the local time base keeps the two streams of a carrier together and makes the start frame independent of the ring crossing's synchronizer delay. An assignment with enable 0 stops the finger at that frame. A finger assigned again restarts: its accumulators are cleared without a report, and its next cross product is 0.

Code generators
~~~~~~~~~~~~~~~

Each finger generates the complex downlink scrambling code of 3GPP TS 25.213, section 5.2.2, from two 18-bit registers. With ``x[0]`` and ``y[0]`` the oldest bits, one step is

.. code-block:: text

   x' = {x[7] ^ x[0], x[17:1]}
   y' = {y[10] ^ y[7] ^ y[5] ^ y[0], y[17:1]}

and the chip of the current state is

.. code-block:: text

   zI = x[0] ^ y[0]
   zQ = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15]
   ZI = 1 - 2 zI,   ZQ = 1 - 2 zQ

Each finger also holds its chip index ``I`` in the radio frame and the x register at chip 0 of a frame. An applied assignment loads x, y, ``I`` and the chip-0 value from its record. A step at ``I = 38399`` sets ``I = 0``, reloads x from the chip-0 value and sets y to all ones. Any other step increments ``I`` and steps both registers. The code steps once at every group except the one that applies an assignment, before that group's points are despread.

Despreaders
~~~~~~~~~~~

For each finger there are early, prompt and late accumulators, 20 bits each for I and Q. A point ``(pI, pQ)`` of the finger's current chip adds

.. code-block:: text

   dI = pI*ZI + pQ*ZQ
   dQ = pQ*ZI - pI*ZQ

to its accumulator, so the CPICH symbol ``1 + j`` despreads to a positive real and imaginary part. A symbol is the set of chips with one value of ``floor(I/256)``. When a group's chip index enters a new symbol (``I mod 256 = 0`` after its step), the accumulated sums close that symbol before the group's own points are added, and the accumulators restart with them. Every symbol has 256 points, except the first after an assignment, which starts at the assigned chip index.

The accumulator that a point adds to is read in the cycle in which the point is despread, and the add follows a cycle later. This is safe because the sum written in between belongs to the previous slot, which is always another finger or another kind of point. The read was moved ahead of the add after the second routed partition, whose worst setup paths ran from the finger select through the 24-way read and the 20-bit add into the accumulators (-0.37 ns after the clock tree).

Discriminators and reports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each closed symbol is reduced to 14-bit values ``A = acc >>> 6`` (for E, P and L, I and Q) and reported:

.. code-block:: text

   eX         = AXI^2 + AXQ^2                               for X = E, P, L
   rep_el     = sat16((eE - eL + 512) >>> 10)               signed
   rep_energy = min(eP >> 10, 65535)                         unsigned
   rep_cross  = sat16((QI*APQ - QQ*API + 512) >>> 10)       signed

The early-minus-late difference and the cross product are rounded to nearest, since both are summed over many reports by the loops and a truncation would bias them. The reduction keeps about 8 bits of prompt amplitude for a pilot despread from samples of amplitude 5, a CPICH at -10 dB under an AGC that holds the samples near 32 rms. A point is at most 512 in magnitude in each part, so a symbol's sum is at most 262,144, every reduced value at most 4,097 and every energy below 16,790,000. No input can therefore saturate any of the three reports, and the saturation only bounds the arithmetic.
``QI`` and ``QQ`` are the finger's reduced prompt of its previous report, and 0 for its first report after an assignment, so the cross product is the imaginary part of the previous prompt's conjugate times the current one: positive when the phase advances, that is, for a positive residual frequency. Symbol closes of different fingers are at least three cycles apart, so one discriminator with an initiation interval of three cycles serves all fingers, and every report has the same latency (interface document, *Reports*).

Chip output
~~~~~~~~~~~

The prompt point of every group leaves the partition on ``chip_*`` in cycle ``t + 9``, with its finger number. Early and late points are used only by the despreaders.

Top
---

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each clock domain has one reset synchronizer of two ``afc_sync`` stages, cleared asynchronously by its reset pin. The core synchronizer's output is the partitions' ``rst_n`` and the top's core reset, so all five leave reset on the same edge and their frame counters run in lockstep. With ``test_mode`` high the pins act directly.

Ring node and crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring node decodes frames (interface document, *Configuration ring*) with a latency of one ``ring_clk`` cycle. Writes to core registers cross by a four-phase request and acknowledge handshake. The ring side raises the request with the address and data in held registers that have no reset. The core side applies the write when its synchronized request rises and raises its acknowledge, and the ring side drops the request when its synchronized acknowledge arrives. The status snapshot crosses the other way with the acknowledge inverted: the ring side's ready flag, which a ring reset clears, falls when the synchronized request rises and rises again when it falls. The core takes a snapshot only while its synchronized ready flag is high, and drops its request when that flag falls. Both handshakes use two-stage ``afc_sync`` synchronizers and carry no data through them.

Configuration
~~~~~~~~~~~~~

A write to ``ASSIGN`` sends the staged record in fields 1, 2, 3, 4 and 0 on the ``cfg_*`` buses of both streams of the carrier in five consecutive cycles. The delay field carries the enable in bit 17.

Timing loops
~~~~~~~~~~~~

There are ``2 x FINGERS`` early-late loops, one for each finger of each carrier. The two streams of a carrier report the same finger in the same cycle. For a report pair in cycle ``t``, with ``e = rep_el(2c) + rep_el(2c+1)`` (17 bits) and ``K = DLL_GAIN``, the loop sends

.. code-block:: text

   u    = (e * K + 2048) >>> 12
   step = clamp(-u, -32, 32)

to both streams of the carrier in cycle ``t + 4``, if the timing loops are enabled. The product is rounded to nearest, so a finger with no timing error does not creep. A positive ``e`` means that the early point holds more energy than the late one, so the finger moves earlier.

Frequency error
~~~~~~~~~~~~~~~

Frequency interval ``m`` collects every report presented by any stream in cycles ``9216m + 16`` to ``9216m + 9231``, which are exactly the reports of the groups in frames ``256m`` to ``256m + 255``. It sums their cross products (``SC``, signed) and prompt energies (``SE``, unsigned). In cycle ``9216(m+1) + 17`` the interval closes, and if the crystal loop is enabled and ``SE > 256 x ENERGY_FLOOR``, a sequential divider computes

.. code-block:: text

   ferr = sat16(trunc(SC * 4096 / SE))

rounding toward zero. Otherwise the interval holds the loop, which also covers an interval with no finger, where ``SE`` is 0.

Crystal loop
~~~~~~~~~~~~

The loop keeps a 32-bit signed integrator. For an interval that updates it, with ``KP`` and ``KI`` from ``FLL_GAIN``:

.. code-block:: text

   integ     = sat32(integ + (ferr << KI))
   crystal   = integ >>> 18
   rest      = integ - (crystal << 18)             0 to 2^18 - 1
   rot_word  = sat16((rest + (ferr << KP)) >>> 12)
   tcxo_word = 8192 + crystal

``tcxo_word`` takes the integrator in whole TCXO units, and ``rot_word`` only the rest below one unit (0 to 63) with the proportional step. A crystal that follows ``tcxo_word`` therefore carries the whole integrated correction, and the rotator does not count it a second time. The results, ``stat_hold`` and the ``tcxo_load`` pulse appear in cycle ``9216(m+1) + 96``, and ``rot_word`` changes at the partitions' ports, the port that ``R(w)`` reads (section *NCO and derotator*), in that cycle. An interval that holds leaves ``integ``, ``rot_word`` and ``tcxo_word`` unchanged, sets ``stat_hold`` in that cycle and gives no ``tcxo_load``. One unit of ``rot_word`` is 30.72 MHz / 2^24, 1.83 Hz, and one unit of ``tcxo_word`` is 64 units of ``rot_word``.

Chip registers and status
~~~~~~~~~~~~~~~~~~~~~~~~~

The east column registers each stream's ``chip_*`` once more and drives ``chip{s}_*``. The core register file keeps the sticky flags, set by the partitions' ``pstat_*`` pulses and cleared by W1C writes, and ``stat_alarm`` is their OR.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - state
     - core reset alone
     - ring reset alone
   * - samples
     - ignored during reset; window 0 starts in the first cycle after it
     - unaffected
   * - fingers and loops
     - every finger stops; the integrator, the frequency error (0), ``rot_word`` (0) and ``tcxo_word`` (8192) return to their reset values; the history keeps its contents but is not read before frame 256
     - unaffected
   * - core registers
     - ``CTRL``, gains, floor and staging return to their reset values, the sticky flags clear, ``RESTARTED`` is set; the configuration must be written again
     - unaffected
   * - ring node
     - unaffected: frames pass, reads return the mirror, which keeps the last snapshot until the core sends again
     - ``ring_out_*`` are 0 during reset; ``RING_FLAGS`` and the mirror clear
   * - a write in flight
     - a write whose request is still raised when the core leaves reset lands then, even one that the core applied just before the reset (interface document, *Crossing*); one whose request has dropped is lost with the rest of the configuration
     - a write lands whole if ``ring_rst_n`` falls at least one core cycle after the ``ring_clk`` edge that samples its byte 2 and the core is not holding writes back, because the held data has no reset; one whose byte 2 comes later may be lost
   * - a status snapshot in flight
     - lands whole if the ring's synchronizer has sampled its request, because its held data has no reset; one not yet sampled is lost
     - lost, because the cleared ready flag makes the core withdraw it; the mirror reads 0 until the first snapshot that the core takes after the reset lands

Floorplan
---------

The die is about 1.6:1, long east-west. The four partitions are strips stacked north to south in stream order, so each stream enters the west edge and leaves the east edge at its own row. The channels between them are 20 um wide. A column of top logic at the east end holds the chip registers, the loops and the crystal loop, with configuration and status at its north end and the ring node at its south end, so the timing steps and ``rot_word`` reach every partition's east edge from the column without crossing a channel. A 20 um margin on the other three sides holds the port buffers. The top's core is inset from its die by one row (3.78 um) on the south and north and by 2.88 um on the west and east, so that its rows, rails and supply grid end inside the outline that its abstract gives.

Each partition is 3,133.44 by 495.18 um. Bank 0 (even words) lies on its north edge in R0, and bank 1 (odd words) on its south edge mirrored (MX), both about 200 um from the west edge, with their pin edges facing a band of 250 um that holds the capture registers, alignment and interpolator. The input registers, NCO, derotator and write path lie in the 200 um west of the banks, and the code generators, despreaders, discriminators and chip registers lie east of them. ``rot_word`` and the timing steps are pipelined on their way west. The partition's signals route on Metal1 to Metal5, its grid is on Metal5 and TopMetal1, and the top routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip grid. The outline was set at RTL freeze from the first routed partition (run record *First full pass of both levels*). It held 603,263 um2 of standard cells, clock-tree and repair buffers included and fill left out, beside 186,361 um2 of banks, so 52% utilization asks for a core of 1,518,508 um2. The top is four strips high plus 102 um of channels and margins, and one strip wide plus 190 um of east column and margins. For 1.6:1 the strip's height ``H`` and width ``W`` then satisfy ``W + 190 = 1.6 (4H + 102)`` and ``(W - 19.2)(H - 7.56) = 1,518,508``, with 9.6 um and 3.78 um margins around the core, which gives ``H`` of 495 um. The core is 129 rows of 3.78 um (487.62 um) by 3,114.24 um, and the die 3,133.44 by 495.18 um. The first pass used a first estimate of 2,756 by 435 um, which the partition filled to 67.7%. On this outline the second full pass routed the partition at 52.5% (run record *Second full pass of both levels*), and the release build, whose tie cells serve eight loads each, at 51.4% (run record *Closure and kit-update ECO*).

Power, clocks and test
----------------------

The supply is ``VDD`` and ``VSS``. In a partition, Metal1 rails and Metal5 horizontal straps, which also cross the banks' Metal4 supply pins, feed TopMetal1 vertical straps, which are the partition's supply pins. The TopMetal1 straps are 2.2 um wide, one pair every 75.6 um. Across the core, a 1.2 um Metal5 strap lies on every fifth rail, alternately ground and power, so each net has one every 37.8 um, and the rail's via stack at each TopMetal1 crossing joins the strap to both. A stack of the rail's vias halfway between two crossings of its net lets the strap feed its rail every 37.8 um. Over the banks, 2.0 um Metal5 straps every 10 um cross the banks' pins. The top uses TopMetal1 in its own area and joins the partitions from TopMetal2. The static IR-drop limit of 3% per rail is shared as 2.0% in the partition and 1.0% at the top, since the drops add.

Register banks with a load enable are clock-gated by ``afc_clock_gate``, mapped to ``sg13g2_slgcp_1`` with ``scan_en`` as its test enable. Every flip-flop is a scan flip-flop. Each partition has eight balanced chains. Top chain ``k`` (0 to 7) runs through the top's own core flip-flops and then chain ``k`` of the four partitions in stream order, and chain 8 holds the ``ring_clk`` flip-flops, so no chain mixes clocks. No chain ends on a synchronizer's first stage.

Clock gating
~~~~~~~~~~~~

A register group is a set of registers that share one load condition: the registers behind one clock gate, or an ungated pipeline stage, counter or set of flags. Each gate is an ``afc_clock_gate`` whose enable is the load condition of its group, so the group is clocked only in the cycles in which it loads. A partition has 112 gates, which clock 3,799 of its 4,409 flip-flops, and the top has 42, which clock 913 of its 1,004. A group that holds its value on more than half of the workload's cycles must be gated, or the table below gives the reason.

The table gives every register group of both levels with its activity on the workload run (``test=workload``), which is the run that sign-off reads for power. The run lasts 607,153 ns, which is 83,942 core_clk cycles and 12,143 ring_clk cycles, reset and the final readback included. Read the columns as follows:

* *enable high* is the share of cycles in which the gate's enable input is high. For an ungated group it is the share in which its load condition holds, or *every cycle* for a plain register. Gates that are held open during reset count those cycles too.
* *value changes* is the share of cycles in which any register of an ungated group changes. The group holds its value on the other cycles.
* A partition's figures are those of stream 0, followed by the range over the four streams where that differs. A row with an index range such as ``[0..7]`` stands for one group per finger and gives the range over them, and a name such as ``u_bank0/1`` stands for both instances.
* Groups on ring_clk are counted in ring_clk cycles, all others in core_clk cycles.
* The register count of a gated group is the number of flip-flops on the gate's clock in the synthesized netlist. That of an ungated group is its width in the RTL. Synthesis removes the constant low bit of ``d0``, ``d0_h2`` and ``d0_h1`` in each Farrow lane, so those three rows count one bit per lane more than the netlist.

Every gated group holds its value on at least 60.4% of the cycles. The busiest gates, those of the banks' read data and of the chip registers at both levels, open in 39.6% of them. Of the ungated groups, 34 rows hold their value on more than half of the cycles. Most of them are too small to pay for a gate, delay lines of one-bit strobes, or synchronizers.

Most gates keep their registers equal to ungated ones in every cycle, because the enable covers every cycle in which the value can change. Where a register must return to zero after a load, as the chip registers and the frequency-error pairs do, its gate stays open for one more cycle. The rotation word is compared after its first register (``rot_east`` against ``rot_west1``) to keep the compare off the ``rot_word`` input path, so that gate also stays open a cycle longer, for ``rot_west2``. Some gates open only with the valid of their data: the partition's timing steps, configuration beats, derotated samples and bank write data, and the four stages of each timing loop. Their registers keep old data where ungated ones would follow the input, but every reader takes them only with their valid, so no output changes.

The table is generated by ``scripts/gating_activity``, which runs the workload on the RTL with the counters of ``scripts/gating_probe.sv`` bound into it and takes the register counts from the synthesized netlists of both levels. After you change the RTL, run the script and replace the table with the ``clock_gating.rst`` that it writes. The script fails when the run's length differs from that of sign-off's power run, or when an ungated group that holds its value on most cycles has no reason.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - registers
     - gated
     - enable high (%)
     - value changes (%)
     - reason
   * - partition
     - ``rot_east, rot_changed``
     - 17
     - no
     - every cycle
     - 0.025
     - rot_east takes rot_word at the port, so its enable would put a 16-bit compare on the input path.
   * - partition
     - ``tim_east_valid, step_west_valid``
     - 2
     - no
     - every cycle
     - 0.23
     - Too few flip-flops to pay for a gate.
   * - partition
     - ``cfg_east_valid``
     - 1
     - no
     - every cycle
     - 0.019
     - Too few flip-flops to pay for a gate.
   * - partition
     - ``point_valid``
     - 1
     - no
     - every cycle
     - 4.94
     - Too few flip-flops to pay for a gate.
   * - partition
     - ``point_kind, point_finger, point_i, point_q``
     - 26
     - no
     - every cycle
     - 61.8
     - 
   * - partition
     - ``chip_valid``
     - 1
     - no
     - every cycle
     - 39.6
     - Too few flip-flops to pay for a gate.
   * - partition
     - ``pstat_gap, pstat_drop, pstat_clamp``
     - 3
     - no
     - every cycle
     - 0
     - Too few flip-flops to pay for a gate.
   * - partition
     - ``u_align``: ``samples, point_kind, point_finger, point_mu``
     - 76
     - no
     - every cycle
     - 61.8
     - 
   * - partition
     - ``u_align``: ``point_valid``
     - 1
     - no
     - every cycle
     - 4.95
     - Too few flip-flops to pay for a gate.
   * - partition
     - ``u_backend``: ``group_active, close_line, clear_line``
     - 9
     - no
     - every cycle
     - 39.7
     - One-bit strobes and their delay lines, whose enable would be the OR of their own bits.
   * - partition
     - ``u_backend``: ``group_current, group_apply, finger_7, finger_8, finger_9``
     - 17
     - no
     - every cycle
     - 61.8
     - 
   * - partition
     - ``u_backend.u_code.g_finger[0..7].u_pending``
     - 8 × 70
     - yes, ``u_gate``
     - 0.001
     - 
     - 
   * - partition
     - ``u_backend.u_code.g_finger[0..7].u_state``
     - 8 × 52
     - yes, ``u_gate``
     - 2.47
     - 
     - 
   * - partition
     - ``u_backend.u_code.g_finger[0..7].u_x_init``
     - 8 × 18
     - yes, ``u_gate``
     - 0.001
     - 
     - 
   * - partition
     - ``u_backend.u_despreader``: ``despread_valid, despread_kind, despread_finger, despread_restart, despread_i, despread_q``
     - 32
     - no
     - every cycle
     - 61.8
     - 
   * - partition
     - ``u_backend.u_despreader``: ``selected``
     - 40
     - no
     - every cycle
     - 61.8
     - 
   * - partition
     - ``u_backend.u_despreader.g_finger[0..7].u_early``
     - 8 × 40
     - yes, ``u_gate``
     - 2.47
     - 
     - 
   * - partition
     - ``u_backend.u_despreader.g_finger[0..7].u_late``
     - 8 × 40
     - yes, ``u_gate``
     - 2.47
     - 
     - 
   * - partition
     - ``u_backend.u_despreader.g_finger[0..7].u_prompt``
     - 8 × 40
     - yes, ``u_gate``
     - 2.47
     - 
     - 
   * - partition
     - ``u_backend.u_discriminator``: ``close_stage, clear_stage``
     - 9
     - no
     - every cycle
     - 0.30
     - One-bit strobes and their delay lines, whose enable would be the OR of their own bits.
   * - partition
     - ``u_backend.u_discriminator``: ``finger_1, finger_2, finger_3, finger_4, finger_5, finger_6``
     - 24
     - no
     - every cycle
     - 66.7
     - 
   * - partition
     - ``u_backend.u_discriminator.g_previous[0..7].u_previous``
     - 8 × 28
     - yes, ``u_gate``
     - 0.011
     - 
     - 
   * - partition
     - ``u_backend.u_discriminator.u_early``
     - 28
     - yes, ``u_gate``
     - 0.076
     - 
     - 
   * - partition
     - ``u_backend.u_discriminator.u_early_late``
     - 16
     - yes, ``u_gate``
     - 0.076
     - 
     - 
   * - partition
     - ``u_backend.u_discriminator.u_energy``
     - 16
     - yes, ``u_gate``
     - 0.076
     - 
     - 
   * - partition
     - ``u_backend.u_discriminator.u_operands``
     - 60
     - yes, ``u_gate``
     - 0.23
     - 
     - 
   * - partition
     - ``u_backend.u_discriminator.u_partials``
     - 88
     - yes, ``u_gate``
     - 0.23
     - 
     - 
   * - partition
     - ``u_backend.u_discriminator.u_prompt``
     - 28
     - yes, ``u_gate``
     - 0.076
     - 
     - 
   * - partition
     - ``u_backend.u_discriminator.u_reduced``
     - 19
     - yes, ``u_gate``
     - 0.23
     - 
     - 
   * - partition
     - ``u_backend``: ``rep_valid, rep_finger, rep_el, rep_energy, rep_cross``
     - 53
     - yes, ``u_report_gate``
     - 0.18
     - 
     - 
   * - partition
     - ``u_backend.u_stage_index``
     - 16
     - yes, ``u_gate``
     - 0.010
     - 
     - 
   * - partition
     - ``u_backend.u_stage_x``
     - 18
     - yes, ``u_gate``
     - 0.010
     - 
     - 
   * - partition
     - ``u_backend.u_stage_x_init``
     - 18
     - yes, ``u_gate``
     - 0.010
     - 
     - 
   * - partition
     - ``u_backend.u_stage_y``
     - 18
     - yes, ``u_gate``
     - 0.010
     - 
     - 
   * - partition
     - ``u_bank0/1``: ``bank_enable, bank_write, bank_read, read_done``
     - 2 × 4
     - no
     - every cycle
     - 64.2 to 66.7 (streams 0 to 3: 57.5 to 66.7)
     - 
   * - partition
     - ``u_bank0/1``: ``bank_address``
     - 2 × 8
     - no
     - every cycle
     - 59.6 to 62.1
     - 
   * - partition
     - ``u_bank0/1``: ``bank_data``
     - 2 × 64
     - yes, ``u_data_gate``
     - 2.78
     - 
     - 
   * - partition
     - ``u_bank0/1``: ``read_data``
     - 2 × 64
     - yes, ``u_read_gate``
     - 39.6
     - 
     - 
   * - partition
     - ``cfg_east_addr, cfg_east_data``
     - 25
     - yes, ``u_cfg_gate``
     - 0.048
     - 
     - 
   * - partition
     - ``chip_finger, chip_i, chip_q``
     - 24
     - yes, ``u_chip_gate``
     - 39.6
     - 
     - 
   * - partition
     - ``u_derotator``: ``sample_valid``
     - 1
     - no
     - every cycle
     - 22.2
     - Too few flip-flops to pay for a gate.
   * - partition
     - ``u_derotator``: ``shifted_i_even, shifted_q_even, shifted_i_odd, shifted_q_odd``
     - 40
     - yes, ``u_shifted_gate``
     - 11.1
     - 
     - 
   * - partition
     - ``u_farrow``: ``kind_*, finger_*, mu_*, result_kind, result_finger``
     - 42
     - no
     - every cycle
     - 69.2
     - 
   * - partition
     - ``u_farrow``: ``valid_d, valid_h2, valid_h1, result_valid``
     - 4
     - no
     - every cycle
     - 19.8
     - One-bit strobes and their delay lines, whose enable would be the OR of their own bits.
   * - partition
     - ``u_farrow.u_lane_i/q``: ``d3, d2, d1, d0``
     - 2 × 41
     - no
     - every cycle
     - 59.3
     - 
   * - partition
     - ``u_farrow.u_lane_i/q``: ``h2, d1_h2, d0_h2``
     - 2 × 31
     - no
     - every cycle
     - 59.3
     - 
   * - partition
     - ``u_farrow.u_lane_i/q``: ``h1, d0_h1``
     - 2 × 22
     - no
     - every cycle
     - 59.3
     - 
   * - partition
     - ``u_farrow.u_lane_i/q``: ``h0``
     - 2 × 13
     - no
     - every cycle
     - 58.9 (streams 0 to 3: 58.9 to 59.1)
     - 
   * - partition
     - ``u_finger_timing``: ``fetched, group_valid, clamp``
     - 3
     - no
     - every cycle
     - 64.2
     - 
   * - partition
     - ``u_finger_timing.finger[0..7]``: ``pending, armed``
     - 8 × 2
     - no
     - every cycle
     - 0.004
     - Too few flip-flops to pay for a gate.
   * - partition
     - ``u_finger_timing.finger[0..7]``: ``pending_enable, pending_clamp, pending_delay``
     - 8 × 19
     - yes, ``u_pending_gate``
     - 0.001
     - 
     - 
   * - partition
     - ``u_finger_timing.finger[0..7]``: ``position, enable``
     - 8 × 21
     - yes, ``u_position_gate``
     - 2.50
     - 
     - 
   * - partition
     - ``u_finger_timing.finger[0..7]``: ``step_pending``
     - 8 × 8
     - yes, ``u_step_gate``
     - 2.79
     - 
     - 
   * - partition
     - ``u_finger_timing``: ``fetched_finger, fetched_frame, fetched_base, fetched_delay, fetched_step, fetched_enable``
     - 64
     - yes, ``u_fetch_gate``
     - 22.2
     - 
     - 
   * - partition
     - ``u_finger_timing``: ``group_finger, group_load, group_position``
     - 22
     - yes, ``u_group_gate``
     - 22.2
     - 
     - 
   * - partition
     - ``u_history_write``: ``write_pending``
     - 1
     - no
     - 11.1
     - 11.1
     - Too few flip-flops to pay for a gate.
   * - partition
     - ``u_history_write``: ``pair_count``
     - 10
     - yes, ``u_count_gate``
     - 11.1
     - 
     - 
   * - partition
     - ``u_history_write``: ``first_half``
     - 32
     - yes, ``u_first_gate``
     - 5.56
     - 
     - 
   * - partition
     - ``u_history_write``: ``write_data, write_word``
     - 73
     - yes, ``u_word_gate``
     - 5.55
     - 
     - 
   * - partition
     - ``u_nco``: ``index_odd``
     - 8
     - yes, ``u_second_gate``
     - 11.1
     - 
     - 
   * - partition
     - ``u_nco``: ``rotation_window, phase_even, cosine_even, sine_even, cosine_odd, sine_odd``
     - 71
     - yes, ``u_window_gate``
     - 11.1
     - 
     - 
   * - partition
     - ``u_read_sequencer``: ``read_second, read_third, early, prompt, late, event_valid``
     - 6
     - no
     - every cycle
     - 69.2
     - 
   * - partition
     - ``u_read_sequencer``: ``next_pair, base_odd, base_shift, base_mu, base_finger, base_load``
     - 22
     - yes, ``u_base_gate``
     - 19.8
     - 
     - 
   * - partition
     - ``u_read_sequencer``: ``context_odd, context_shift, context_mu, context_finger, context_load``
     - 14
     - yes, ``u_context_gate``
     - 19.8
     - 
     - 
   * - partition
     - ``u_read_sequencer``: ``event_finger, event_load``
     - 5
     - yes, ``u_event_gate``
     - 19.8
     - 
     - 
   * - partition
     - ``rot_west1, rot_west2``
     - 32
     - yes, ``u_rot_gate``
     - 0.043
     - 
     - 
   * - partition
     - ``u_sample_input``: ``beat_data``
     - 32
     - no
     - every cycle
     - 100.0
     - 
   * - partition
     - ``u_sample_input``: ``beat_valid, beat_phase, beat_seen, gap, drop``
     - 8
     - no
     - every cycle
     - 100.0
     - 
   * - partition
     - ``u_slot_scheduler``: ``lead_slot, lead_group``
     - 6
     - no
     - every cycle
     - 100.0
     - 
   * - partition
     - ``u_slot_scheduler``: ``lead_frame``
     - 11
     - yes, ``u_frame_gate``
     - 2.80
     - 
     - 
   * - partition
     - ``tim_east_finger, tim_east_step, step_west_finger, step_west_value``
     - 24
     - yes, ``u_step_gate``
     - 0.15
     - 
     - 
   * - top
     - ``chip0_valid, chip1_valid, chip2_valid, chip3_valid``
     - 4
     - no
     - every cycle
     - 39.6
     - Too few flip-flops to pay for a gate.
   * - top
     - ``chip0_i, chip0_q, chip0_finger``
     - 24
     - yes, ``u_chip0_gate``
     - 39.6
     - 
     - 
   * - top
     - ``chip1_i, chip1_q, chip1_finger``
     - 24
     - yes, ``u_chip1_gate``
     - 39.6
     - 
     - 
   * - top
     - ``chip2_i, chip2_q, chip2_finger``
     - 24
     - yes, ``u_chip2_gate``
     - 39.6
     - 
     - 
   * - top
     - ``chip3_i, chip3_q, chip3_finger``
     - 24
     - yes, ``u_chip3_gate``
     - 39.6
     - 
     - 
   * - top
     - ``u_config_sender``: ``waiting, cfg_valid``
     - 3
     - no
     - every cycle
     - 0.057
     - Too few flip-flops to pay for a gate.
   * - top
     - ``u_config_sender``: ``cfg_addr, cfg_data``
     - 25
     - yes, ``u_beat_gate``
     - 0.095
     - 
     - 
   * - top
     - ``u_config_sender``: ``request_carrier, request_finger, finger_enable``
     - 6
     - yes, ``u_request_gate``
     - 0.019
     - 
     - 
   * - top
     - ``u_core_reset.u_sync``: ``stage1, stage2``
     - 2
     - no
     - every cycle
     - 0.002
     - A synchronizer, which must sample its input on every edge.
   * - top
     - ``u_crossing``: ``write_ack, status_request``
     - 2
     - no
     - every cycle
     - 4.94
     - Too few flip-flops to pay for a gate.
   * - top
     - ``u_crossing``: ``write_request, status_ready`` (ring_clk)
     - 2
     - no
     - every cycle
     - 34.2
     - Too few flip-flops to pay for a gate.
   * - top
     - ``u_crossing``: ``held_address, held_data`` (ring_clk)
     - 14
     - yes, ``u_held_gate``
     - 0.67
     - 
     - 
   * - top
     - ``u_crossing``: ``held_status``
     - 76
     - yes, ``u_held_status_gate``
     - 2.41
     - 
     - 
   * - top
     - ``u_crossing``: ``mirror`` (ring_clk)
     - 76
     - yes, ``u_mirror_gate``
     - 16.7
     - 
     - 
   * - top
     - ``u_crossing.u_status_ready_sync``: ``stage1, stage2``
     - 2
     - no
     - every cycle
     - 9.64
     - A synchronizer, which must sample its input on every edge.
   * - top
     - ``u_crossing.u_status_request_sync``: ``stage1, stage2`` (ring_clk)
     - 2
     - no
     - every cycle
     - 66.6
     - 
   * - top
     - ``u_crossing.u_write_ack_sync``: ``stage1, stage2`` (ring_clk)
     - 2
     - no
     - every cycle
     - 2.67
     - A synchronizer, which must sample its input on every edge.
   * - top
     - ``u_crossing.u_write_request_sync``: ``stage1, stage2``
     - 2
     - no
     - every cycle
     - 0.39
     - A synchronizer, which must sample its input on every edge.
   * - top
     - ``u_crystal_loop``: ``stage``
     - 4
     - no
     - every cycle
     - 0.054
     - One-bit strobes and their delay lines, whose enable would be the OR of their own bits.
   * - top
     - ``u_crystal_loop``: ``tcxo_load, stat_hold``
     - 2
     - no
     - every cycle
     - 0.020
     - Too few flip-flops to pay for a gate.
   * - top
     - ``u_crystal_loop``: ``integrator``
     - 32
     - yes, ``u_integrator_gate``
     - 0.036
     - 
     - 
   * - top
     - ``u_crystal_loop``: ``rot_word, tcxo_sign, tcxo_low``
     - 30
     - yes, ``u_output_gate``
     - 0.036
     - 
     - 
   * - top
     - ``u_crystal_loop``: ``shifted``
     - 32
     - yes, ``u_shifted_gate``
     - 0.019
     - 
     - 
   * - top
     - ``u_crystal_loop``: ``sum``
     - 33
     - yes, ``u_sum_gate``
     - 0.019
     - 
     - 
   * - top
     - ``u_frequency_error``: ``pair_report``
     - 1
     - no
     - every cycle
     - 0.30
     - Too few flip-flops to pay for a gate.
   * - top
     - ``u_frequency_error``: ``update, negative``
     - 2
     - no
     - 0.012
     - 0.001
     - Too few flip-flops to pay for a gate.
   * - top
     - ``u_frequency_error``: ``remainder, quotient``
     - 39
     - yes, ``u_divide_gate``
     - 0.21
     - 
     - 
   * - top
     - ``u_frequency_error``: ``divisor``
     - 22
     - yes, ``u_divisor_gate``
     - 0.012
     - 
     - 
   * - top
     - ``u_frequency_error``: ``ferr``
     - 16
     - yes, ``u_ferr_gate``
     - 0.036
     - 
     - 
   * - top
     - ``u_frequency_error``: ``cross_pair0, cross_pair1, energy_pair0, energy_pair1``
     - 68
     - yes, ``u_pair_gate``
     - 0.33
     - 
     - 
   * - top
     - ``u_frequency_error``: ``steps``
     - 5
     - yes, ``u_steps_gate``
     - 0.25
     - 
     - 
   * - top
     - ``u_frequency_error``: ``cross_sum, energy_sum``
     - 44
     - yes, ``u_sum_gate``
     - 0.19
     - 
     - 
   * - top
     - ``u_registers``: ``ctrl, delay_high, x_high, y_high, x_init_high``
     - 9
     - no
     - 0.011
     - 0.011
     - Five registers of one or two bits, each with its own write select, so they keep a load enable.
   * - top
     - ``u_registers``: ``restarted``
     - 1
     - no
     - 0
     - 0.001
     - Too few flip-flops to pay for a gate.
   * - top
     - ``u_registers``: ``u_dll_gain, u_fll_gain, u_energy_floor, u_delay0, u_delay1, u_x0, u_x1, u_y0, u_y1, u_x_init0, u_x_init1, u_index0, u_index1``
     - 13 × 8
     - yes, ``u_gate``
     - 0.026 to 0.045
     - 
     - 
   * - top
     - ``u_registers``: ``flags0, flags1, stat_alarm``
     - 13
     - yes, ``u_flags_gate``
     - 0.026
     - 
     - 
   * - top
     - ``u_ring_node``: ``frame_before`` (ring_clk)
     - 1
     - no
     - every cycle
     - 1.45
     - Too few flip-flops to pay for a gate.
   * - top
     - ``u_ring_node``: ``position, for_node, write_frame`` (ring_clk)
     - 4
     - no
     - every cycle
     - 2.18
     - Four bits with three load conditions on the 20 MHz ring clock.
   * - top
     - ``u_ring_node``: ``ring_out_data, ring_out_frame`` (ring_clk)
     - 9
     - no
     - every cycle
     - 2.89
     - Passes every ring byte, idle ones included, on the 20 MHz ring clock, where nine flip-flops draw the clock power of about 1.3 on core_clk.
   * - top
     - ``u_ring_node``: ``overrun, short_frame`` (ring_clk)
     - 2
     - no
     - every cycle
     - 0
     - Too few flip-flops to pay for a gate.
   * - top
     - ``u_ring_node``: ``address`` (ring_clk)
     - 8
     - yes, ``u_address_gate``
     - 0.72
     - 
     - 
   * - top
     - ``u_ring_reset.u_sync``: ``stage1, stage2`` (ring_clk)
     - 2
     - no
     - every cycle
     - 0.016
     - A synchronizer, which must sample its input on every edge.
   * - top
     - ``u_time_base``: ``phase, window, period``
     - 20
     - no
     - every cycle
     - 100.0
     - 
   * - top
     - ``u_time_base``: ``window_later, armed, interval_close, loop_update, settled``
     - 5
     - no
     - every cycle
     - 22.2
     - One-bit strobes and flags, each with its own next state, so they share no enable.
   * - top
     - ``u_timing0/1``: ``sum_valid, product_valid, scaled_valid, tim_valid``
     - 2 × 4
     - no
     - every cycle
     - 0.25
     - One-bit strobes and their delay lines, whose enable would be the OR of their own bits.
   * - top
     - ``u_timing0/1``: ``tim_finger, tim_step``
     - 2 × 12
     - yes, ``u_output_gate``
     - 0.076
     - 
     - 
   * - top
     - ``u_timing0/1``: ``product_finger, product_low, product_high``
     - 2 × 37
     - yes, ``u_product_gate``
     - 0.076
     - 
     - 
   * - top
     - ``u_timing0/1``: ``scaled_finger, correction``
     - 2 × 17
     - yes, ``u_scaled_gate``
     - 0.076
     - 
     - 
   * - top
     - ``u_timing0/1``: ``sum_finger, error``
     - 2 × 21
     - yes, ``u_sum_gate``
     - 0.076
     - 
     - 

Clock trees
~~~~~~~~~~~

Each level builds its trees in its clock-tree stage (``flow/cts.tcl``) in three steps. The tree builder first lays out the topology and balances it. Every clock buffer is then sized by its load (``flow/clock_sizing.tcl``). Finally, the sizes of branches and leaves are trimmed against the latency of the sinks below them. The builder gives every buffer one cell, and in release 1.1 that was ``sg13g2_buf_16``, which drove clusters of eight flip-flops with an edge of about 40 ps and took 12.6 mW of the partition's 13.1 mW of clock power on the workload.

The plan below holds for both levels. The figures that it quotes for the new trees are estimates from the placed partition (placement parasitics, slow corner, no derates), and the run record *Clock trees and power* gives the routed ones.

Topology of the partition
^^^^^^^^^^^^^^^^^^^^^^^^^

``core_clk`` enters the partition on its east edge, 304 um above its south edge, on Metal3. The core is 3,114 by 488 um, so the farthest sinks lie 3.1 mm west of the pin. The sinks are 4,409 flip-flops, the two SRAM clock pins (``A_CLK``) and the 112 clock gates.

* Root: one ``sg13g2_buf_16`` beside the pin drives the trunk, which runs west along the strip.
* Trunk and branches: the builder's tree over the strip, with a buffer at least every 200 um of wire, so that no branch wire is long enough to need a larger driver than ``sg13g2_buf_8``.
* Leaves: clusters of at most 8 sinks within 50 um, one buffer each. Liberty's fanout limit of 8 also binds the clock nets, so no buffer, gate or leaf drives more than 8 pins. A net that the builder leaves with more is split in the same stage.
* Clock gates: the builder puts the 112 gates and the two SRAM clock pins on a tree of their own from the same root, with clusters of at most 8 within 50 um. It builds each gate's subtree first and takes that subtree's latency as the gate's insertion delay, so that the gate taps the tree early enough for its registers to be balanced with the ungated ones. Every gate drives one buffer, the root of its subtree, placed beside it, so the gate's own edge stays short (at most 0.15 ns at the slow corner) and its arc (0.21 to 0.24 ns) lies inside the latency that is balanced. Its level balancing keeps the number of buffers on gated and ungated paths alike.
* Registers that the builder hangs directly on a branch net get a leaf buffer of their own, so that every register sees the same number of stages.
* SRAM clock pins: ``A_CLK`` is balanced with the registers, because the capture registers on ``A_DOUT`` and the address and write registers next to each bank exchange data with the bank within the cycle. The SRAM's address and data inputs need up to 0.85 ns of hold at the slow corner, which hold repair meets with delay cells. An ``A_CLK`` about 0.5 ns early would save most of those cells and give the read path as much time, but it would put the SRAMs outside the skew target below.
* No dummy loads are added. The builder's dummy loads (224 in release 1.1) balanced its own coarse steps, which the trimming below does with the buffers' sizes instead.

Topology of the top
^^^^^^^^^^^^^^^^^^^

``core_clk`` enters on the north edge above the east column (3,202 um from the west edge). Its sinks are the top's 67 ungated registers on ``core_clk``, its 39 clock gates with the 815 registers behind them, and the four partitions' clock pins on their east edges, one for each strip. The builder takes each partition's clock pin as a sink whose insertion delay is the one in the partition's Liberty view (``min_clock_tree_path`` and ``max_clock_tree_path``), so it taps the partitions early by that delay. Sizing changes the top's latency more than the path to the partitions' pins (in the first trial the top's registers ended 0.48 ns later than the partitions' at the slow corner), so a chain of ``sg13g2_buf_4`` in front of each partition's clock pin then brings its port registers to within 0.06 ns of the top registers' median latency, with the partition's insertion taken from its view (``max_clock_tree_path`` at the slow corner). ``ring_clk`` enters on the south edge and has a tree of its own for the 24 ungated ring registers and the 3 gates with the 98 registers behind them.

Buffer sizes
^^^^^^^^^^^^

The clock-pin slew limit of 150 ps holds at the typical corner, where edges are about 0.7 times those of the slow corner. Every size is chosen against an edge of 0.12 ns at the slow corner, which leaves about 65 ps of margin at the typical corner for the routed wires.

.. list-table::
   :header-rows: 1

   * - buffer
     - load
     - cell
   * - leaf
     - at most 8 sinks within 50 um, 40 to 50 fF with the wire
     - ``sg13g2_buf_4``
   * - branch
     - at most 8 buffers, up to 200 um of wire
     - ``sg13g2_buf_8``
   * - any net whose edge at a load exceeds 0.12 ns at the slow corner
     - 
     - the next size, up to ``sg13g2_buf_16``

Trimming then balances the sizes against the latency below. Branches are taken one level at a time from the root: a branch whose sinks' median lies more than 0.06 ns from its clock's median steps one size down (early) or up (late) between ``sg13g2_buf_4`` and ``sg13g2_buf_16``. Leaves follow, with a band of 0.08 ns and sizes from ``sg13g2_buf_2`` to ``sg13g2_buf_16``. A step of one size moves a branch by about 30 to 60 ps at the slow corner, and the edge limit holds some leaves at a larger size than their latency wants, so two last steps act on the structure. A late leaf that is reached through a buffer driving nothing else, as the builder's delay buffers in front of the SRAMs are, loses that buffer. Every leaf whose sinks start more than 0.32 ns before the clock's latest sink gets one more ``sg13g2_buf_4`` in front of it, unless that would make it the latest. Any net whose edge then exceeds 0.12 ns is upsized again. Every clock buffer is then marked so that the later timing repairs leave it alone, since setup repair took out the added leaf buffers as it would any other buffer.

Insertion delay and skew
^^^^^^^^^^^^^^^^^^^^^^^^

The partition aims at the shortest insertion delay that its length allows with buffers at most 200 um apart, since every added stage costs power and adds on-chip variation. On the placed partition that is 2.4 to 2.8 ns at the slow corner. Its target is therefore at most 2.9 ns at the slow corner and at most 1.45 ns at the fast corner, with a skew of at most 0.40 ns over every register and SRAM clock pin at both.

The top's targets follow from the balance between the levels. Call ``L_pin`` the top's latency to a partition's clock pin and ``L_part`` the partition's insertion delay to its port registers. A top register that exchanges data with a port register must see ``L_pin + L_part`` within the skew target of 0.50 ns, at both corners. ``rot_word`` and the timing steps feed all four partitions, so all four are tapped at one ``L_pin``, that of the farthest pin (partition 3, about 1.8 mm from the root), which the builder's balance gives, and the top aims its own registers at ``L_pin + L_part``. Both trees are built from the same cells on the same layers, so their latencies scale alike between the corners (the partition's fast-corner insertion is about 0.48 of its slow one), and a balance that holds at the slow corner also holds at the fast one within the skew target.

.. list-table::
   :header-rows: 1

   * - target
     - partition
     - top
   * - skew over the level's registers and SRAM clock pins, per clock
     - at most 0.40 ns
     - at most 0.50 ns
   * - skew between a top register and a partition port register that exchange data, flat
     - 
     - at most 0.50 ns
   * - insertion delay at the slow corner
     - at most 2.9 ns
     - ``L_pin + L_part`` within 0.50 ns, at most 4.3 ns
   * - insertion delay at the fast corner
     - at most 1.45 ns
     - ``L_pin + L_part`` within 0.50 ns, at most 2.1 ns

The top's limits are the farthest ``L_pin`` plus the partition's limit. A chain of buffers from the root to partition 3's pin, 1.8 mm away, takes at most 1.4 ns at the slow corner and 0.65 ns at the fast corner, which gives 4.3 and 2.1 ns. ``ring_clk`` serves a small group at the south end, and its insertion is held to at most 2.0 ns at the slow corner and 1.0 ns at the fast corner. The report also holds every window to a lower bound (1.5 and 0.7 ns in the partition, 2.5 and 1.1 ns at the top, 0.5 and 0.2 ns for ``ring_clk``), so that a tree that lost its buffers fails as well.

``scripts/clock_tree_report`` measures these at the slow and fast corners on the routed databases, with propagated clocks, extracted parasitics and no derates, and fails when a target is missed.

Variation
^^^^^^^^^

Sign-off derates every cell and net by 5%, early and late. Two registers whose paths part at the root see up to 5% of their whole insertion delay on each side, about 0.27 ns for two partition registers at 2.7 ns. Ungated neighbours share most of the tree and see much less, but a gated register and an ungated one share only the root, because the gates hang on the builder's second tree. A path such as ``read_data`` into the alignment registers therefore carries the full 0.27 ns at setup. At the top, the partitions' insertion comes from their views' clock-tree arcs, which the derates do not touch, so the top's own timing of a path across the boundary misses about 5% of ``L_part``, and only flat timing of both netlists sees it. Setup is repaired to 0.15 ns of margin in the partition and hold to 0.1 ns at both corners, with the derates applied, so the repair sees the variation on the new insertion.

Scan shift
^^^^^^^^^^

In shift mode ``scan_en`` is high, so every clock gate passes the clock through its test enable and every register is clocked on every edge. The trees are the same in both modes, and shift runs at 50 ns, so setup in shift has more than 40 ns to spare. Hold in shift is the same as hold in the functional mode between the same registers, because the scan flip-flops check their scan input whatever ``scan_en`` holds, and the repair covers it. After the last shift edge ``scan_en`` falls, and each gate latches its functional enable while the clock is low, before the first capture edge. Both sign-off modes hold ``scan_en`` constant, so its fall is timed in neither. The tester must therefore drop ``scan_en`` at least one shift period (50 ns) before the capture edge, which covers the fall through its buffer tree many times over.

Sizing
------

The plan's estimates were 17,000 cells per partition and 13,000 at the top, about 81,000 placed instances in all. ``FINGERS`` scales both, and stays 8. The design is larger, and its actual size, from the routed databases of the release 1.1 build (run record *Release 1.1*), is the plan from here on. The partition is the first release build's cell for cell (run record *Closure and kit-update ECO*):

.. list-table::
   :header-rows: 1

   * - origin
     - partition
     - top
   * - synthesized logic
     - 20,697
     - 5,762
   * - flip-flops, all scan
     - 4,406
     - 1,003
   * - clock gates
     - 102
     - 25
   * - tie cells
     - 568
     - 63
   * - port buffers
     - 185
     - 288
   * - fanout and slew buffers
     - 3,828
     - 941
   * - setup repair
     - 103
     - 5
   * - clock tree
     - 1,589
     - 403
   * - hold buffers
     - 997
     - 424
   * - antenna diodes
     - 3
     - 48
   * - standard cells
     - 32,478
     - 8,962
   * - SRAMs
     - 2
     - none of its own

The chip holds four partitions and the top, 138,874 standard cells and 8 SRAMs, 138,882 placed instances (fill left out). Synthesis gives 26,807 cells for a partition, 58% over the estimate, and its 4,406 flip-flops, all scan flip-flops of 63.5 um2, hold 47% of its cell area. The cells that the back end adds are 22% of the partition's placed cells and 24% of the top's. Each added class serves a limit:

* Tie cells hold the reset pins of flip-flops without a reset and other constant inputs, eight loads to a cell, which Liberty's fanout limit of 8 allows.
* Port buffers give every switching port a buffer of its own.
* Fanout and slew buffers keep every net to a fanout of 8 and to the slew and capacitance limits with 20% margin. ``scan_en`` alone takes 833 of them in a partition.
* The clock tree keeps its clusters to 8 sinks and balances skew, including the clock gates' branches.
* Hold buffers meet hold at the fast corner with 0.1 ns of margin, on functional and scan shift paths, since the scan flip-flops check their scan input whatever ``scan_en`` holds.
* Antenna diodes guard the nets that cross the edge of a hardened block, whose wire inside the block the antenna check of the level does not see. One sits beside every SRAM or partition input that logic drives and beside every cell input that an SRAM or a partition drives. More sit where the antenna check of each level still finds a violation. The top's check reads the gate and diffusion areas that the partition's abstract gives on its pins.

In the release 1.1 build the tree builder sized every clock buffer as ``sg13g2_buf_16`` (10.7% of the partition's cell area) and added 224 dummy loads to balance its branches. The trees are now sized by load and carry no dummy loads (section *Clock trees*), which took about 41,000 um2 of cells out of the partition in the first trial (run record *Clock trees and power*).
