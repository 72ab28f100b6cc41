Otaru-AFC integration notes
===========================

Otaru-AFC is delivered as one hard block, ``otaru_afc``, that holds four placed copies of the partition ``afc_stream``. You connect it to the front end on its west edge, to the combiner on its east edge, to the TCXO and the status logic on its north edge, and to the register ring and scan on its south edge. Ports and registers are defined in the interface document, and the arithmetic in the specification.

Clocks and resets
-----------------

``core_clk`` must be 138.24 MHz, locked to the chip rate, since every cycle count in the design assumes 36 cycles per chip. ``ring_clk`` is 20 MHz at most and needs no relation to ``core_clk``. Both resets may be asserted at any time without a clock. Each is released inside the block through its own synchronizer, so you can release them in any order. After a core reset you must write the configuration again, because the core registers and every finger assignment are lost. ``STATUS.RESTARTED`` tells you that this is needed.

Front end
---------

Each stream delivers one beat of two complex samples in every nine-cycle window. You can place the beat in any cycle of the window, and the two antennas of a carrier may use different cycles, as long as both deliver the same sample instants in the same window. ``stat_window`` marks the first cycle of each window. A missing or doubled beat costs samples and sets a sticky flag, and it never shifts the time base.

Combiner
--------

Finger ``f`` of each stream leaves in slot ``3f + 10`` of the 36-cycle chip frame, one point per chip period for every active finger. The combiner aligns fingers by slot, and the finger's delay, which software set, tells it the air time of each point.

Software sequence
-----------------

1. Read ``ID`` and clear ``STATUS.RESTARTED``.
2. Write ``DLL_GAIN``, ``FLL_GAIN`` and ``ENERGY_FLOOR``.
3. For each finger, write the staging registers (delay, x and y registers, chip-0 x register and chip index for the chip that the delay points at, at the next symbol boundary of the local time base) and then ``ASSIGN``. Leave at least eight ring cycles between writes.
4. Write ``CTRL`` to enable the timing loops and the crystal loop.
5. Poll ``STATUS``, ``FLAGS0``, ``FLAGS1`` and ``RING_FLAGS``, and read ``TCXO``, ``ROT`` and ``FERR`` as needed.

An assignment takes effect at the first symbol boundary of the local time base (every 9,216 cycles, 1,024 windows) after it lands, so the finger's record must describe the code state at the chip that its position reads in that frame. To know which boundary that is, read ``TIME0`` and ``TIME1`` before you stage the record. They give the window within the symbol period and the period number, as the last snapshot saw them, which is at most a few ring cycles old. The assignment applies at the first boundary after ``ASSIGN`` lands. Estimate when it lands by counting the frame and the eight idle ring cycles after it (about 9 windows at 20 MHz) for each write, and a margin for your own delays. If the sequence would end within the last 2 windows of a period or its first 5, aim one period later, because the top holds an assignment back around a boundary. Read ``TIME1`` again after ``ASSIGN`` if you need to confirm that the write landed in the period that you planned.
