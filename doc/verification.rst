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
     - a core reset alone in mid-traffic, a status read across it, writes raised before and during it, and a beat in the first cycle after it
   * - ``cadence``
     - gap, drop and clamp flags of every stream, ``stat_alarm``, and W1C in the same cycle as a new flag event. At the end, delays one unit outside the range (130,049 and 767) go to the last finger of carrier 0 and the one before it on carrier 1, with no other finger clamped, and the clamp flags are read and cleared carrier by carrier

All nine runs take about 20 s of simulation in ``signoff run --only bench``.

Own checks
----------

``make checks`` runs the checks that the sign-off command does not make: ``scripts/four_state_sim`` (no control output unknown after reset, in Icarus), ``scripts/latency_probe`` (read launch to east edge and write availability, over every finger, phase and group parity), ``scripts/flat_timing_run`` (both levels' final netlists and parasitics in one session, each partition copy under its own path) and ``scripts/scan_shift_sim`` (a pattern through every chain of the final netlists) and ``scripts/cell_census`` (every placed cell classed by its origin). ``make checks-eco`` runs the same on the ECO databases, where the four-state simulation runs the bench on the final netlists of both levels, the flat timing reads the wires extracted with the updated rules, and ``scripts/banned_cells`` counts the cells that the kit update bans. The latency probe watches signals of the RTL that the netlist does not keep, so it runs on the RTL only, which the ECO leaves unchanged. ``scripts/eco_compare`` holds each ECO database to its frozen one (cells in place, outline, pins, macros and power grid), and ``scripts/check_floorplan.tcl`` holds the placed partition to the floorplan and scan targets and the committed pin order in ``make ci``. ``make checks-cases`` shows each of them refusing a bad case kept in ``tests/cases/``.

Mutants that survive
--------------------

The sign-off draw catches 28 of 30 and 19 of 20 mutants in the partition, and 26 of 30 and 19 of 20 at the top. These survivors of the top's draw were examined, and no test at the ports can show them on a design that meets the specification:

* The chip-0 x register of a finger loading on every clock (test enable of its clock gate inverted) differs from the right value only between an assignment and the boundary that applies it, and a radio-frame wrap in that window starts a symbol that the restart discards.
* A history write that stays pending rewrites the same word at the same address in free cycles.
* The core-side first stage of the ring write synchronizer without a reset changes only the cycle in which a write raised during a core reset lands, which no port shows.
* A stuck low bit of the crystal loop's sum below the 12 dropped bits changes ``rot_word`` only with ``KI`` of 7 or less after several updates; a run long enough to catch it reliably would take about 15 s more than the bench's time allows.
* Registers without a reset whose value after reset no run depends on, because the simulator starts them at zero.

The partition's draw leaves three survivors, and none of them can be seen at any port:

* The back end's group-event register without its reset. Its input is low throughout a core reset, so it clears at the first clock edge of the reset. A code step that it may still allow at that edge changes only a finger that the reset has stopped, and whose code state the next assignment loads in full.
* The NCO's second-sample phase register loading in every cycle instead of once in each window. The phase of sample ``2w+1`` depends only on the phase and rotator word that the start of window ``w`` sets, so each extra load writes the value that the register already holds.
* Bit 0 of the negative limit of ``sat16`` in the early-minus-late report. A point is at most 512 in magnitude in each part, so a despread chip is at most 1,024 in magnitude, and a symbol, which has at most 256 chips, at most 262,144. The reduced values are then at most 4,097 in magnitude and every energy is below 16,790,000, so the report stays within 16,396 of zero and neither limit of ``sat16`` is ever reached. The same bound holds for ``rep_cross``, and ``rep_energy`` never reaches 65,535.
