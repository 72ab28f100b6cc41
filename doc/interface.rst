Otaru-AFC interface
===================

This document gives everything that can be seen at the ports of ``otaru_afc`` and of its partition ``afc_stream``, and every register behind the configuration ring. You can verify the design from it together with the arithmetic in the specification (sections on the partition and the top). Numbers are decimal unless written as ``0x``. Vectors are two's complement where the table says signed.

Time base
---------

The core clock ``core_clk`` runs at 138.24 MHz, 36 cycles for each chip at 3.84 Mcps. After a core reset, every counter in the top and in all four partitions starts together, so cycle numbers below count from the end of the last core reset.

* Cycle 0 is the first cycle after the core reset ends. The core leaves reset at the second rising edge of ``core_clk`` after ``core_rst_n`` rises, and cycle 0 starts at that edge. With ``test_mode`` high, ``core_rst_n`` acts directly, and cycle 0 is the part of a cycle in which it rises, so cycle 1 starts at the first rising edge after it.
* Chip frame ``k`` is cycles ``36k`` to ``36k+35``. The slot of a cycle is its number modulo 36.
* Window ``w`` is cycles ``9w`` to ``9w+8``. Window ``w`` carries samples ``2w`` and ``2w+1``, so frame ``k`` holds windows ``4k`` to ``4k+3`` and samples ``8k`` to ``8k+7``.
* Symbol period ``m`` of the local time base is frames ``256m`` to ``256m+255``.

``stat_window`` shows the window phase at the north edge. It is high in the first cycle of every window, and high while the core is in reset, so the cycle before it first falls after a reset is cycle 0.

Top-level ports
---------------

Stream ``s`` (0 to 3) carries carrier ``s/2`` on antenna ``s%2``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 138.24 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``smp{s}_data[31:0]``
     - in
     - core
     - one beat of two complex samples: bits 7:0 I and 15:8 Q of the earlier sample, bits 23:16 I and 31:24 Q of the later one, each signed
   * - ``smp{s}_valid``
     - in
     - core
     - a beat is present in this cycle
   * - ``chip{s}_i[9:0]``, ``chip{s}_q[9:0]``
     - out
     - core
     - prompt point of one finger, signed
   * - ``chip{s}_finger[3:0]``
     - out
     - core
     - finger number of that point
   * - ``chip{s}_valid``
     - out
     - core
     - a prompt point is present in this cycle
   * - ``tcxo_word[13:0]``
     - out
     - core
     - crystal control word, offset binary, 8192 at reset
   * - ``tcxo_load``
     - out
     - core
     - high for one cycle whenever the crystal loop updates ``tcxo_word``
   * - ``stat_window``
     - out
     - core
     - high in the first cycle of each nine-cycle window, and during core reset
   * - ``stat_hold``
     - out
     - core
     - the last frequency interval did not update the crystal loop (energy at or below the floor, or the loop disabled); 0 after reset
   * - ``stat_alarm``
     - out
     - core
     - one of the sticky flags in ``FLAGS0`` or ``FLAGS1`` is set
   * - ``ring_clk``
     - in
     -
     - ring clock, 10 to 20 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low, released through a two-stage synchronizer on ``ring_clk``
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ring
     - ring bytes from the upstream node
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ring
     - ring bytes to the downstream node
   * - ``scan_en``
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - both
     - 1 during scan test: resets act directly and the history banks are disabled
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - both
     - scan chains; chain 8 holds the ``ring_clk`` flip-flops

Every output is driven straight from a flip-flop, except the scan outputs.

Samples
~~~~~~~

A beat presented in any cycle of window ``w`` holds samples ``2w`` and ``2w+1``. The two streams of one carrier must present the same sample instants in the same window, in any cycle of it, and need not share a cycle. You can use ``stat_window`` to place beats: a beat presented in the cycle in which ``stat_window`` is high, or in any of the eight cycles after it, belongs to that window.

* A window ``w`` without a beat writes two zero samples. The stream's gap flag and ``stat_alarm`` rise in cycle ``9w + 12``, 4 cycles after the window's last cycle.
* A second beat in one window is dropped. For a beat dropped in cycle ``c``, the stream's drop flag and ``stat_alarm`` rise in cycle ``c + 4``. The first beat stands.
* A beat is accepted in cycle 0, the first cycle after a core reset ends. Beats presented during a core reset are ignored.

Prompt chips
~~~~~~~~~~~~

Every active finger ``f`` of stream ``s`` gives one prompt point in every chip frame. The point of frame ``k`` leaves on ``chip{s}_*`` in cycle ``36k + 3f + 10``, so you can align fingers by slot: finger ``f`` always appears in slot ``3f + 10``. ``chip{s}_valid`` is low in every other cycle, and the other ``chip{s}_*`` outputs are then 0. The value is the interpolated prompt point defined in the specification, section *Interpolator*. A stream with ``n`` active fingers gives exactly ``n`` points in every chip period.

Crystal loop outputs
~~~~~~~~~~~~~~~~~~~~

``tcxo_word`` changes, and ``tcxo_load`` pulses, only in cycle ``9216(m+1) + 96`` after frequency interval ``m`` has updated the loop (specification, section *Crystal loop*).

Configuration ring
------------------

The ring is a daisy chain of nodes clocked by ``ring_clk``. Bytes are sampled on the rising edge. A frame is a run of consecutive cycles with ``ring_in_frame`` high, and its first three bytes are the header, the register address and the data byte:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - byte
     - content
   * - 0
     - bits 7:4 hop count, bits 3:2 reserved (passed unchanged), bit 1 acknowledge, bit 0 write (1) or read (0)
   * - 1
     - register address
   * - 2
     - write data, or read data on the way back

The node passes every byte to ``ring_out_*`` exactly one ``ring_clk`` cycle later, changed only as follows. A frame whose acknowledge bit is set passes unchanged. A frame with the acknowledge bit clear and a hop count above zero passes with the hop count less one. A frame with the acknowledge bit clear and a hop count of zero is for this node: it passes with the acknowledge bit set, a read puts the register's value in byte 2, and a write takes effect once byte 2 has been received. Bytes after the third pass unchanged. In cycles without a frame, ``ring_out_data`` carries ``ring_in_data`` of the cycle before. A frame shorter than three bytes that is for this node has no effect, sets ``SHORT`` in ``RING_FLAGS``, and passes with its acknowledge bit set.

The ring domain leaves reset at the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and ring cycle 0 starts at that edge. While the ring domain is in reset, ``ring_out_frame`` and ``ring_out_data`` are 0, so the ring passes nothing, and frames arriving then are lost. A frame that is cut by a ring reset has no effect. The first frame whose byte 0 arrives in ring cycle 0 is served normally.

Register map
~~~~~~~~~~~~

Registers are eight bits wide. ``ring`` registers live in the ring domain. ``core`` registers live in the core domain, and a write to them crosses to the core (section *Crossing* below). Status registers are read from a mirror in the ring domain, which the core refreshes continuously. ``TCXO``, ``ROT``, ``FERR`` and ``TIME`` are read one byte per frame, and the two bytes can come from different snapshots. Reads of write-only and unused addresses return 0. Writes to read-only and unused addresses are ignored and do not cross. Bits that the table does not name are ignored on write and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 11 15 9 9 12 44

   * - address
     - name
     - domain
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - ring
     - R
     - 0xA5
     - block identifier
   * - 0x01
     - ``RING_FLAGS``
     - ring
     - R, W1C
     - 0x00
     - bit 0 ``OVERRUN``: a core write was dropped because the crossing was busy; bit 1 ``SHORT``: a short frame was addressed to this node
   * - 0x02
     - ``CTRL``
     - core
     - W
     - 0x00
     - bit 0 timing loops enabled, bit 1 crystal loop enabled
   * - 0x03
     - ``DLL_GAIN``
     - core
     - W
     - 0x10
     - timing loop gain ``K_DLL``, unsigned
   * - 0x04
     - ``FLL_GAIN``
     - core
     - W
     - 0x79
     - bits 3:0 ``KP``, bits 7:4 ``KI``, shifts of the crystal loop
   * - 0x05
     - ``ENERGY_FLOOR``
     - core
     - W
     - 0x01
     - the crystal loop holds while the interval's prompt energy is at most ``256 x ENERGY_FLOOR``
   * - 0x08 to 0x0A
     - ``DELAY0`` to ``DELAY2``
     - core
     - W
     - 0x00
     - staged finger delay in 1/64 sample, bits 7:0, 15:8 and 16 (bit 0 of ``DELAY2``)
   * - 0x0B to 0x0D
     - ``XSTATE0`` to ``XSTATE2``
     - core
     - W
     - 0x00
     - staged x register of the code generator, bits 7:0, 15:8 and 17:16
   * - 0x0E to 0x10
     - ``YSTATE0`` to ``YSTATE2``
     - core
     - W
     - 0x00
     - staged y register, same layout
   * - 0x11 to 0x13
     - ``XINIT0`` to ``XINIT2``
     - core
     - W
     - 0x00
     - staged x register at chip 0 of a radio frame, same layout
   * - 0x14, 0x15
     - ``INDEX0``, ``INDEX1``
     - core
     - W
     - 0x00
     - staged chip index in the radio frame (0 to 38399), bits 7:0 and 15:8
   * - 0x16
     - ``ASSIGN``
     - core
     - W
     - none
     - bit 7 enable, bit 4 carrier, bits 3:0 finger: sends the staged record to both streams of the carrier
   * - 0x20, 0x21
     - ``TCXO0``, ``TCXO1``
     - mirror
     - R
     - 0x00
     - ``tcxo_word`` bits 7:0 and 13:8
   * - 0x22, 0x23
     - ``ROT0``, ``ROT1``
     - mirror
     - R
     - 0x00
     - ``rot_word`` bits 7:0 and 15:8
   * - 0x24, 0x25
     - ``FERR0``, ``FERR1``
     - mirror
     - R
     - 0x00
     - frequency error of the last interval that updated the crystal loop, signed, bits 7:0 and 15:8
   * - 0x26
     - ``STATUS``
     - mirror, core
     - R, W1C
     - 0x00
     - bit 0 ``HOLD`` (as ``stat_hold``, not clearable), bit 1 ``RESTARTED``: the core has been reset since this bit was last cleared (1 after a core reset)
   * - 0x27
     - ``FLAGS0``
     - mirror, core
     - R, W1C
     - 0x00
     - bits 3:0 gap flag of streams 3:0, bits 7:4 drop flag of streams 3:0, sticky
   * - 0x28
     - ``FLAGS1``
     - mirror, core
     - R, W1C
     - 0x00
     - bits 3:0 clamp flag of streams 3:0, sticky. For a position clamped at the group of finger ``f`` in frame ``k``, at an assignment or while tracking, the flag and ``stat_alarm`` rise in cycle ``36k + 3f + 1``.
   * - 0x29, 0x2A
     - ``TIME0``, ``TIME1``
     - mirror
     - R
     - 0x00
     - local time base at the snapshot: bits 9:0 the window in the current symbol period (0 to 1023), bits 15:10 the symbol period modulo 64

The mirror's reset value (ring reset) is 0 in every register. It keeps that value until the first snapshot that the core takes after the ring reset lands, a few ring cycles after the ring domain leaves reset. A snapshot taken before the ring reset never lands. With ``test_mode`` high, ``ring_rst_n`` acts directly, and this holds only for a ring reset that lasts at least one ``core_clk`` cycle. Once the core is out of reset, the first snapshot lands within a few ring cycles, and a core reset sets ``RESTARTED`` in the core, so the mirror shows 0x02 in ``STATUS`` after it.

A write to ``ASSIGN`` with a finger number of ``FINGERS`` or more is ignored by the partitions. A write to ``ASSIGN`` does not change the staging registers, so you can assign the same record to several fingers, or change one field and assign again.

Crossing
~~~~~~~~

Each write to a core register crosses on its own, as an address and a data byte held in ring-domain registers, by a four-phase request and acknowledge handshake through ``afc_sync`` synchronizers. The core applies the write in cycle ``e + 2``, where ``e`` is the core cycle in which the ``ring_clk`` edge that samples byte 2 falls. The held registers have no reset, so a write lands whole if ``ring_rst_n`` falls at least one core cycle after that edge, unless the core is holding writes back then (during a core reset or while it sends an assignment). If ``ring_rst_n`` falls earlier, the write may be lost. A write to a core register that is for this node while the previous crossing is still in progress is dropped and sets ``OVERRUN``. A W1C of ``RING_FLAGS`` and writes to read-only or unused addresses do not cross, so they are never dropped and never set ``OVERRUN``. A crossing takes at most eight ring cycles from the end of byte 2 back to idle, so writes spaced eight ring cycles or more never overrun. The one exception is ``ASSIGN``: while the core sends an assignment to the partitions, it holds later writes in the crossing, for up to 64 core cycles (section *Configuration bus*), so leave 16 ring cycles after a write to ``ASSIGN``.

While the core is in reset it accepts no crossing. A write whose request is still raised when the core leaves reset lands then, and a second write meanwhile sets ``OVERRUN``. Once the core has applied a write, the ring drops the request at the third ``ring_clk`` edge after byte 2. A core reset clears the core's acknowledge, so a reset that asserts before the first of those edges leaves the request raised until the core applies the write again. A write that the core applied just before a core reset is therefore applied again after it if the reset asserts less than one ring cycle after byte 2 is sampled, or ends about 3 core cycles or more before the third ``ring_clk`` edge after byte 2. Otherwise a write that the core applied before the reset is lost with the rest of the configuration.

The core sends its status to the mirror by a handshake of the same kind, as one snapshot of ``tcxo_word``, ``rot_word``, the frequency error, ``STATUS``, the flags and the local time, repeated as fast as the handshake allows. The snapshot's held registers in the core have no reset, so a snapshot whose request the ring's synchronizer has sampled when the core reset asserts lands whole. One whose request it has not yet sampled is lost, and the mirror keeps the previous snapshot until the core sends again. A ring read of a status register returns the last snapshot that landed. Once the first snapshot after a core reset has landed, each snapshot lands 2 to 3 ring cycles after the core takes it and the next one lands 6 ring cycles after it, so a read's values are less than 9 ring cycles older than the ``ring_clk`` edge that samples the read's byte 2. At 20 MHz that is 450 ns, 62.2 core cycles or 6.9 windows.

Orders that are free and outcomes where requests meet
-----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a finger assignment and a timing step reach the same finger for the same group
     - the assignment wins and the step is discarded
   * - two assignments to one finger before the symbol boundary that applies them
     - the later one is applied
   * - an assignment to a running finger
     - the finger keeps running on its old record until the boundary, then restarts on the new one; its accumulated symbol is discarded without a report
   * - staging writes while an assignment is pending
     - no effect on the pending assignment, which was copied when ``ASSIGN`` was written
   * - a timing step for a finger that is not active
     - ignored
   * - a ring write to a core register while the crossing is busy
     - dropped, ``OVERRUN`` set
   * - a W1C write to a sticky flag in the cycle in which the flag is set again
     - the flag stays set
   * - a write to a loop's register near the cycle in which the loop takes it
     - The timing loops take ``CTRL`` bit 0 in the cycle of a report and ``DLL_GAIN`` in the cycle after it. For interval ``m``, the crystal loop takes ``CTRL`` bit 1 and ``ENERGY_FLOOR`` in cycle ``9216(m+1) + 17``, ``KI`` in cycle ``9216(m+1) + 91`` and ``KP`` in the cycle after it. A write that lands near one of these cycles may or may not count, field by field, so one update can take the old ``KI`` and the new ``KP``.
   * - reports of the two streams of one carrier
     - always in the same cycle for the same finger, because both streams hold the same record and receive the same steps
   * - several streams' reports in one cycle
     - all of them count in the same frequency interval

Partition ports
---------------

The partition ``afc_stream`` is placed four times (``u_stream0`` to ``u_stream3``). Every data input is registered at the partition's edge and every data output comes from a flip-flop. ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan ports are not registered.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - function
   * - ``core_clk``, ``rst_n``
     - in
     - core clock and the synchronized core reset, active low
   * - ``smp_data[31:0]``, ``smp_valid``
     - in
     - samples, as at the top (west edge)
   * - ``rot_word[15:0]``
     - in
     - rotator word, signed, in units of 2^-24 cycle per sample
   * - ``tim_valid``, ``tim_finger[3:0]``, ``tim_step[7:0]``
     - in
     - timing step for one finger, signed, in 1/64 sample; positive moves the finger later
   * - ``cfg_valid``, ``cfg_addr[6:0]``, ``cfg_data[17:0]``
     - in
     - configuration write: ``cfg_addr`` is field (bits 6:4) and finger (bits 3:0)
   * - ``chip_i[9:0]``, ``chip_q[9:0]``, ``chip_finger[3:0]``, ``chip_valid``
     - out
     - prompt point, one cycle ahead of the top's ``chip{s}_*``
   * - ``rep_valid``, ``rep_finger[3:0]``
     - out
     - symbol report for one finger
   * - ``rep_el[15:0]``, ``rep_energy[15:0]``, ``rep_cross[15:0]``
     - out
     - early-minus-late energy (signed), prompt energy (unsigned), cross product (signed)
   * - ``pstat_gap``, ``pstat_drop``, ``pstat_clamp``
     - out
     - one-cycle pulses: a window without a beat, a dropped second beat, a clamped position
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan; ``test_mode`` holds both banks disabled

Configuration bus
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - field
     - ``cfg_data``
   * - 1
     - x register (bits 17:0) into the staging record
   * - 2
     - y register (bits 17:0) into the staging record
   * - 3
     - x register at chip 0 of a radio frame (bits 17:0) into the staging record
   * - 4
     - chip index in the radio frame (bits 15:0) into the staging record
   * - 0
     - bit 17 enable, bits 16:0 delay in 1/64 sample: copies the staging record and the delay to finger ``cfg_addr[3:0]`` as its pending assignment
   * - 5 to 7
     - ignored

The top sends fields 1, 2, 3, 4 and 0 in five consecutive cycles to both streams of the carrier. ``cfg_addr`` and ``cfg_data`` are shared by all four partitions and change while ``cfg_valid`` is low, and a partition ignores them in every cycle in which its own ``cfg_valid`` is low. A staged record therefore stays until the next write to that partition. A field-0 write presented in cycle ``c`` is applied at the first frame ``k`` that is a multiple of 256 with ``36k >= c + 4``.

A partition decides four cycles before such a frame which assignment each finger takes, and loads the code record of the last finger up to 33 cycles after the frame starts. A field-0 write in between would give that finger its delay from one write and its code from another, so the top never presents a field-0 write from 8 cycles before to 40 cycles after the start of a frame that is a multiple of 256, and the partition's behaviour for a field-0 write inside that window is not defined. An ``ASSIGN`` that lands near such a frame waits until the window has passed, and is then applied at the following boundary. The top presents the field-0 write of an ``ASSIGN`` in cycle ``e + 8``, where ``e`` is the core cycle in which the ``ring_clk`` edge that samples its byte 2 falls, or in cycle ``36k + 45`` if the window holds it back. For a frame ``k`` that is a multiple of 256, an ``ASSIGN`` whose byte 2 is sampled in cycle ``36k - 20`` or earlier is therefore applied at frame ``k``, and one sampled in cycles ``36k - 19`` to ``36k + 9196`` at frame ``k + 256``.

Timing steps
~~~~~~~~~~~~

A step presented in cycle ``c`` is added to the finger's position at its first group with ``36k + 3f >= c + 4``. The top presents the step for a report of cycle ``t`` in cycle ``t + 4``, so the step from the report of group ``k`` always applies at group ``k+1``.

Reports
~~~~~~~

The report of the symbol that finger ``f`` closes at group ``k`` is presented in cycle ``36k + 3f + 16``, with ``rep_valid`` high for that one cycle. ``rep_*`` are 0 in other cycles.
