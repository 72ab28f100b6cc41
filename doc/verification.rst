Otaru-AFC verification
======================

The design is verified against a reference model written in Python from the specification (``model/afc_model.py``). The model gives every value at the top's ports in every cycle, and ``model/gen_cases.py`` writes the stimulus and the expected results of each model-checked run into ``tests/cases/<run>/`` (``make cases``). The self-checking bench ``tb/otaru_afc_tb.sv`` plays the samples and the ring writes, and compares the chip outputs, the crystal-loop outputs and ``stat_window`` with the model in every cycle. It reaches nothing inside the design.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - four streams, 8 fingers per carrier on five paths of two cells per carrier, a frequency offset of 320 Hz, both loops on and converging, every finger's code wrapping its radio frame; prints ``FIGURE prompt_chips_per_chip``
   * - ``min_delay``
     - a finger held at the minimum delay of 1.5 chips and one at the maximum, with each stream's beats at a different window phase moving through all nine, missing and doubled beats, and clamped assignments. Finger ``FINGERS`` - 2 is assigned on carrier 0 before three more carrier 0 assignments and on carrier 1 after them, and carrier 0 must keep its own record for it
   * - ``chip_cross``
     - one path per carrier drifting more than a chip later on one carrier and earlier on the other, across a radio-frame wrap; the model checks that the finger keeps its pilot energy within 25% after moving by 512 and by more than half a chip
   * - ``stream_offset``
     - the two streams of each carrier starting at different windows, with beat phases apart inside the window
   * - ``no_fingers``
     - every finger removed while the crystal loop runs; ``tcxo_word`` holds and ``stat_hold`` rises
   * - ``registers``
     - the ring's frame format, hop counts, acknowledge, short frames, overrun, every address's read value, the status mirror and ``TIME``
   * - ``ring_reset``
     - a ring reset alone in mid-traffic, against a write 0 to 3 core cycles after its request, and a frame in the first ring cycle after the reset
   * - ``core_reset``
     - a core reset alone in mid-traffic, a status read across it, writes raised before and during it, a write raised during it that a ring reset cuts in cycle 0, and a beat in the first cycle after it
   * - ``cadence``
     - gap, drop and clamp flags of every stream, ``stat_alarm``, and W1C in the same cycle as a new flag event. At the end, delays one unit outside the range (130,049 and 767) go to the last finger of carrier 0 and the one before it on carrier 1, with no other finger clamped, and the clamp flags are read and cleared carrier by carrier
   * - ``crystal_bits``
     - a pilot whose phase falls 0.01 rad per symbol on every stream, finger 0 of both carriers, crystal-loop updates with KP 12 and KI 0 and then KP 15 and KI 7, and ``ROT``, ``TCXO`` and ``tcxo_word`` checked against the specification's arithmetic after each update
   * - ``ring_reset_mirror``
     - the status mirror after a ring reset of 3,000 ring cycles in mid-traffic and after a ring clock that starts at core cycle 25,000: twelve back-to-back reads of ``TIME0``, ``TIME1`` and ``STATUS`` from the first ring cycle after the reset, each 0 until a snapshot taken after the reset can have landed (the read whose byte 2 is sampled at the seventh ring edge after ``ring_rst_n`` rises) and then a snapshot between 13 and 61 core cycles old, against the bench's own window count. After a ring reset the core takes each snapshot at least 2 core cycles after the ready flag rises, so the bench holds it to 2 core cycles inside the interface's bound of 9 ring cycles (62.2 core cycles), which also covers a first snapshot after a core reset that the core can take at any point of the ring cycle; no run checks the age of that first snapshot
   * - ``crystal_follow``
     - a crystal that follows ``tcxo_word`` at once: a pilot on two paths with noise on both carriers, whose offset is ``F0 - 64 x (tcxo_word - 8192)`` units of ``rot_word``, two fingers per carrier, ``DLL_GAIN`` 200 and the default ``FLL_GAIN``. After 40 intervals with F0 = -1,400 and, after a core reset, 48 with F0 = +1,600, ``tcxo_word`` must be within one unit of ``8192 + floor(F0 / 64)`` and ``rot_word`` less its proportional step must be 0 to 64. With the default gains the error falls by about 7% an interval, so the second part needs 44 intervals to come within one unit

All twelve runs take about 27 s of simulation in ``signoff run --only bench``, 16 s of them in ``crystal_follow``.

Own checks
----------

``make checks`` runs the checks that the sign-off command does not make: ``scripts/four_state_sim`` (no control output unknown after reset, in Icarus), ``scripts/latency_probe`` (read launch to east edge and write availability, over every finger, phase and group parity), ``scripts/flat_timing_run`` (both levels' final netlists and parasitics in one session, each partition copy under its own path) and ``scripts/scan_shift_sim`` (a pattern through every chain of the final netlists) and ``scripts/cell_census`` (every placed cell classed by its origin). ``make checks-eco`` runs the same on the ECO databases, where the four-state simulation runs the bench on the final netlists of both levels, the flat timing reads the wires extracted with the updated rules, and ``scripts/banned_cells`` counts the cells that the kit update bans. The latency probe watches signals of the RTL that the netlist does not keep, so it runs on the RTL only, which the ECO leaves unchanged. ``scripts/eco_compare`` holds each ECO database to its frozen one (cells in place, outline, pins, macros and power grid), and ``scripts/check_floorplan.tcl`` holds the placed partition to the floorplan and scan targets and the committed pin order in ``make ci``. ``make checks-cases`` shows each of them refusing a bad case kept in ``tests/cases/``.

Mutants that survive
--------------------

The sign-off draw is seeded, so ``signoff run CONFIG --only mutants`` draws the same mutants every time until the text of their expressions changes, and you can repeat it at either level. In the release 1.3 build, with the twelve runs of the bench, the frozen and the ECO configurations gave the same counts (run record *Release 1.3*):

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught
     - bar
   * - ``otaru_afc``
     - all modules
     - 28 of 30
     - 26
   * - ``otaru_afc``
     - control logic
     - 19 of 20
     - 14
   * - ``afc_stream``
     - all modules
     - 28 of 30
     - 26
   * - ``afc_stream``
     - control logic
     - 18 of 20
     - 14

In the partition, sign-off set aside mutants 1, 94, 108 and 109 under its rule for RAM pins and drew others in their place.

Sign-off counts a mutant as caught only when a run fails, and replaces one only when its own proof finishes within its time limit. An argument of the project therefore leaves a mutant among the survivors, and the bars allow for it. Every mutant that survived a draw was examined. Each one that the specification can decide at the ports is caught by a run, and each of the others comes with the argument below, which shows that no sequence of inputs that the interface allows changes any output.

.. list-table::
   :header-rows: 1

   * - level
     - number
     - draw
     - mutant
     - answered by
   * - top
     - 29
     - all
     - the core-side first stage of the ring write synchronizer without its reset
     - run ``core_reset``
   * - top
     - 111
     - control
     - the core taking a snapshot while its status request is still raised
     - run ``ring_reset_mirror``
   * - top
     - 15
     - all
     - a history write of stream 3 that stays pending
     - argument
   * - top
     - 18
     - all
     - the chip-0 x register of finger 6 of stream 0 loading on every clock (test enable of its clock gate inverted)
     - argument
   * - top
     - 94
     - control
     - the late stage of the read sequencer of stream 0 without its reset
     - argument
   * - partition
     - 1, 108
     - all, control
     - fingers 0 and 1 moving while idle (``armed`` stuck at 1 in the enable of the position register), set aside by sign-off
     - argument
   * - partition
     - 8
     - all
     - the second-sample phase register of the NCO loading in every cycle (reset term of its clock gate inverted)
     - argument
   * - partition
     - 29
     - all
     - bit 0 of the negative limit of ``sat16`` in the early-minus-late report inverted
     - argument (the last paragraph below)
   * - partition
     - 110
     - control
     - the group-event register of the back end without its reset
     - argument
   * - partition
     - 103
     - control
     - finger 6's pending code record loading whenever the record write is absent (``record_write`` inverted in its enable)
     - none yet (listed below)

Caught by a run
~~~~~~~~~~~~~~~

``crystal_bits`` plays a pilot on the code of x = 1 and y = all ones on every stream, with a phase that falls 0.01 rad in each symbol, and assigns finger 0 of both carriers at a delay of 1,280 with ``FLL_GAIN`` 0x0C (KP 12, KI 0) and the timing loops off. The first update (cycle 27,744) integrates an error of exactly 0, because the first report of each finger has no cross product. The second (cycle 36,960) integrates the error of the offset, -47, with KI 0, which leaves the integrator at -47. Its rest below one TCXO unit is then 262,097, whose low 12 bits are 4,049, so an error in any bit below the 12 dropped bits carries into ``rot_word`` and ``tcxo_word``. A third update (cycle 46,176) uses KP 15 and KI 7. After each update the run reads ``FERR`` and checks ``ROT``, ``TCXO`` and ``tcxo_word`` against the arithmetic of the specification. With bit 7 of the sum stuck at 1 (a mutant of an earlier draw), ``ROT`` reads -47 instead of 16 and ``tcxo_word`` is 8192 instead of 8191 after the update of cycle 36,960.

``core_reset`` raises a W1C of ``RESTARTED`` during a core reset and asserts the ring reset in the middle of cycle 0, before the first rising edge of ``core_clk`` at which the synchronizer in the core can sample the request. The core accepts no crossing while it is in reset, so the write is lost and ``STATUS`` reads 0x02. Without the reset of its first stage, the synchronizer keeps the request that it saw during the reset, the write lands, and ``STATUS`` reads 0x00.

You can see each of the two runs fail on its mutant by building the bench with the RTL file of ``tests/cases/crystal_bits_stuck_sum`` or ``tests/cases/core_reset_unreset_request`` in place of the one in ``rtl/``.

Survivors that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A history write that stays pending. The write register loads a word's data and address together, so the write repeats the same word at the same address in every cycle in which its bank is free, until the next word replaces both. The first write falls in the same cycle as in the design, and a bank is never written in a cycle in which it is read, so every read returns the same word.
* The chip-0 x register of a finger loading on every clock. The register then follows the pending record of the finger a cycle behind, instead of loading it when the assignment is applied. It differs only after a new assignment to a running finger has been written and before the boundary that applies it. A radio-frame wrap in that time reloads x from the new record, but the wrap also starts a symbol, which would close 256 frames later, after the boundary. The restart at the boundary discards that symbol without a report and loads x, y, the chip index and the chip-0 value. The prompt points do not depend on the code.
* The late stage of the read sequencer without its reset. The stage takes the prompt stage, which the reset holds at 0, at every clock edge. The reset synchronizer of the core holds the partitions in reset for two rising edges of ``core_clk`` after ``core_rst_n`` rises, so the stage is 0 in cycle 0 even after a reset asserted without a clock. Until that edge, every register that it feeds either has its own reset (the point and event valids) or holds data that only those valids qualify. With ``test_mode`` high the reset acts directly, which functional operation excludes.
* A finger that moves while idle. A finger that is neither enabled nor armed then updates its position at every group. Its enable stays 0, because it takes the fetched enable, and the finger issues no group, clamp or report, since each of them is gated by that enable. The next assignment loads the position from the frame and the delay.
* The second-sample phase register of the NCO loading in every cycle instead of once in each window. It takes the later sample's phase from ``phase_even`` and ``rotation_window``, which change only at a window start, so every extra load writes the value that the register already holds, and the phasor pair takes it at the next window start.
* The group-event register of the back end without its reset. Its input is 0 throughout a core reset, so it clears at the first clock edge of the reset, and the synchronizer gives two. A code step or chip-0 load that it may still allow at that edge changes only a finger that the reset has stopped, and a finger runs again only after an assignment, which loads its whole code record.

Mutant 103 of the partition was caught by run ``min_delay`` until the configuration address at the partition's east edge was clock-gated on ``cfg_valid`` (release 1.2). Before that, the address register followed the top's configuration bus in every cycle, so the mutant's pending register loaded the staging registers at times that other fingers' writes chose. Now the address holds the last written one, so the mutant loads the stage only while that address names finger 6, which is while finger 6's own record is being staged. Its pending record then takes staged fields before the record write instead of at it. This changes an output only if a group loads finger 6's pending record between the first staged field and the record write, which the configuration sender's boundary guard should prevent. That argument is not proven and no run catches the mutant yet, so it is listed as a survivor without an answer.

A mutant of either limit of ``sat16`` in the three reports survives every run, as mutant 29 of the partition does. A point is at most 512 in magnitude in each part, so a despread chip is at most 1,024 in magnitude, and a symbol, which has at most 256 chips, at most 262,144. The reduced values are then at most 4,097 in magnitude and every energy is below 16,790,000, so the early-minus-late report stays within 16,396 of zero and neither limit is ever reached. The same bound holds for ``rep_cross``, and ``rep_energy`` never reaches 65,535.
