Interface specification
=======================

tamarillo-spg sends a stressed PCIe pattern on eight lanes. It reads 256-byte flits from a flit buffer, or ordered-set blocks from a script table, adds CRC and FEC to each flit, stripes the bytes over eight lanes, scrambles each lane and, below 64 GT/s, frames it in 128b/130b blocks. A two-clock FIFO carries the lanes into the PHY clock, where a slip unit delays each lane's stream by whole UI and passes the sub-UI rest of the delay to the PHY interpolator. A training sequencer acts as link partner: it walks the device under test through equalization presets and then puts it into loopback. This page gives what you see at the ports and registers, which is all that you need to drive and check the block.

Ports
-----

Every port is active high unless its name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, at least two ``core_clk`` cycles
   * - ``scan_clk``
     - in
     -
     - Scan clock from the tester, 125 MHz
   * - ``s_axi_aresetn``
     - in
     - async
     - AXI reset, active low, at least four ``core_clk`` cycles
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - ``axi_clk``
     - AXI4-Lite slave, 16-bit byte address, 32-bit data. ``awprot`` and ``arprot`` are ignored.
   * - ``axi_phase``
     - out
     - ``core_clk``
     - High in the ``core_clk`` cycle that ends on a rising edge of ``axi_clk``
   * - ``irq``
     - out
     - ``axi_clk``
     - Interrupt, level, see ``STATUS`` and ``IRQ_ENABLE``
   * - ``tx_clk``
     - in
     -
     - PHY clock, 1.0 GHz, asynchronous to the other clocks
   * - ``tx_rst_n``
     - in
     - async
     - PHY-side reset, active low, at least two ``tx_clk`` cycles
   * - ``phy_tx_data[511:0]``
     - out
     - ``tx_clk``
     - One 64-bit word per lane, lane n in bits 64n+63:64n, bit 0 sent first
   * - ``phy_tx_phase[47:0]``
     - out
     - ``tx_clk``
     - Sub-UI delay for each lane in 1/64 UI, lane n in bits 6n+5:6n
   * - ``phy_tx_valid``
     - out
     - ``tx_clk``
     - The PHY takes ``phy_tx_data`` and ``phy_tx_phase`` in this cycle
   * - ``rx_clk``
     - in
     -
     - Error detector clock, 1.0 GHz ±300 ppm, asynchronous to the other clocks
   * - ``rx_rst_n``
     - in
     - async
     - TS link reset, active low, at least two ``rx_clk`` cycles
   * - ``ts_data[63:0]``, ``ts_valid``
     - in
     - ``rx_clk``
     - TS fields of the device under test, one word per transfer
   * - ``ts_ready``
     - out
     - ``rx_clk``
     - The block takes ``ts_data`` in a cycle with ``ts_valid`` and ``ts_ready`` both high
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - Test controls, see Modes
   * - ``occ_domain``
     - in
     - static
     - 0: the core OCC may pulse in capture, 1: the tx OCC may pulse
   * - ``occ_pulses[1:0]``
     - in
     - static
     - Number of capture pulses, 1 to 3. 0 gives no pulse.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 
     - ``scan_clk``
     - Scan chains, stitched by the flow. In the RTL ``scan_out`` is tied low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``core_clk``
     - port ``core_clk`` through the core OCC
     - 941.176 ps
   * - ``axi_clk``
     - every second ``core_clk`` pulse, gated in the block after the core OCC
     - 1882.353 ps
   * - ``tx_clk``
     - port ``tx_clk`` through the tx OCC
     - 1000 ps
   * - ``rx_clk``
     - port ``rx_clk``
     - 999.7 ps
   * - ``scan_clk``
     - port ``scan_clk``
     - 8000 ps

``axi_clk`` rises on every second rising edge of ``core_clk`` and is high for that ``core_clk`` pulse only, 470.6 ps of its 1882.4 ps period. ``axi_phase`` marks the ``core_clk`` cycle that ends on that edge. An AXI master on ``core_clk`` uses ``axi_phase`` to drive and sample the AXI ports only on ``axi_clk`` edges. ``axi_phase`` is an ordinary ``core_clk`` output, so the chip carries it to the master through its own ``core_clk`` registers and delays the master's view of the phase by that known number of cycles.

The divider is cleared only while both ``core_rst_n`` and ``s_axi_aresetn`` are asserted. While the divider is cleared, ``axi_clk`` passes every ``core_clk`` pulse, so every ``core_clk`` cycle ends on an ``axi_clk`` edge and ``axi_phase`` stays high. The AXI registers take their synchronous reset on those edges. A reset of either domain alone leaves ``axi_clk`` and ``axi_phase`` running undisturbed.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - every domain on its own clock
   * - shift
     - 1
     - 1
     - every domain on ``scan_clk``
   * - capture
     - 1
     - 0
     - the OCC selected by ``occ_domain`` gives ``occ_pulses`` pulses at full rate, all other domains are held

In capture, the selected OCC passes exactly ``occ_pulses`` full-width pulses of its fast clock. Counting the first rising edge of the fast clock after ``scan_en`` falls as edge 1, the pulses are edges 6 to 5 + ``occ_pulses``. The first pulse therefore comes on the sixth rising edge, and the burst ends within nine fast cycles. Each OCC takes ``scan_en`` through a two-flop synchronizer, so an edge that comes too soon after the fall to sample it may not count, and the burst then comes one cycle later. The other OCC gives no pulse. The AXI domain sees the divided core clock after the core OCC, gated off, and the rx domain sees ``rx_clk`` gated off. No register takes ``scan_clk`` in capture, so ``scan_clk`` can keep running.

Each OCC output changes between ``scan_clk`` and the fast clock only while both are low, so neither gives a short pulse. This holds as long as the tester keeps to these rules:

- ``test_mode`` changes only while ``scan_en`` is low.
- ``scan_en`` rises only once every clock gate has closed, at least 20 ns after ``test_mode`` changes, with ``core_clk``, ``tx_clk`` and ``rx_clk`` running.
- ``scan_en`` changes only while ``scan_clk`` is low.
- A capture, from the fall of ``scan_en`` to its rise, lasts at least 40 ns.

``test_mode`` can rise and fall while the block streams, and captures can be taken meanwhile, as long as ``scan_clk`` is held low for as long as ``scan_en`` is high, so that the chains do not shift. While ``test_mode`` is high, the core and tx domains move only on capture pulses, a tx pulse acts as an ordinary ``tx_clk`` cycle, and the AXI and rx domains do not move. After ``test_mode`` rises, the tx and rx domains take at most four more edges of their clocks. The core domain takes at most five, because it runs on to the end of the ``axi_clk`` cycle under way, and the AXI domain at most three more ``axi_clk`` edges. After ``test_mode`` falls, the core, tx and rx domains move again from the fourth or fifth edge of their clocks, and the AXI domain from the fifth to the seventh ``core_clk`` edge, always with a whole ``axi_clk`` cycle. ``phy_tx_valid`` and ``ts_ready`` are high only in cycles that end on an edge at which their domain moves. The AXI ready and valid outputs (``awready``, ``wready``, ``bvalid``, ``arready``, ``rvalid``) are high only in ``axi_clk`` cycles that end on an ``axi_clk`` edge, and they change only where an ``axi_clk`` cycle starts. The PHY and the error detector can therefore keep their usual rules throughout, and so can the AXI master, within the limit that AXI master on core_clk in the Integration notes sets for a master whose copy of ``axi_phase`` lags. While a domain is held these outputs are low, and a word offered in the cycle before a tx pulse is taken on that pulse. ``axi_phase`` is a ``core_clk`` output like the others. It holds its value while the core domain is held and turns over on each core capture pulse, although ``axi_clk`` stays off in capture. The other outputs hold their values between pulses. When ``test_mode`` falls, streaming carries on where it stopped, and no word is lost or repeated.

A scan shift leaves the ``axi_clk`` divider and every register in an arbitrary state. After a shift, reset the block before normal use. Assert ``core_rst_n`` and ``s_axi_aresetn`` together for at least four ``core_clk`` cycles, which clears the divider, and assert ``tx_rst_n`` and ``rx_rst_n``. Until the reset has cleared the divider, ``axi_clk`` gives whole pulses only, in a pattern that the scanned-in state sets, and two of them can come in consecutive ``core_clk`` cycles, as they do anyway while the reset holds the divider cleared.

Resets
------

Each reset port passes a two-flop synchronizer into its domain, and every flip-flop resets synchronously. A reset therefore takes effect some cycles after its port asserts: at most 8 cycles of the domain's own clock for ``ts_ready``, ``phy_tx_valid`` and the AXI ready and valid outputs (``core_clk`` cycles for the AXI ports), counted from power-up too, since the rx clock gate and the synchronizers start unknown. After that and until the reset ends, these outputs stay low. After ``core_rst_n`` asserts, ``phy_tx_valid`` falls within 8 ``core_clk`` cycles plus 8 ``tx_clk`` cycles, and ``ts_ready`` within 8 ``core_clk`` cycles plus 8 ``rx_clk`` cycles. ``s_axi_aresetn`` is synchronized on ``core_clk`` and held for four more ``core_clk`` cycles after it is released, so the AXI domain sees it on at least two ``axi_clk`` edges even when the divider has just started. What each reset alone does to the rest of the block is given under Resets of one domain.

Data path
---------

Flits and beats
~~~~~~~~~~~~~~~

A beat is 512 bits, byte j of a beat in bits 8j+7:8j. A flit is four beats, beats 0 to 3, so flit byte 64k+j is byte j of beat k. The flit buffer holds 128 flits as 512 beats: beat b of the buffer is flit b/4, beat b mod 4. The script table holds 64 rows of one beat each.

The flit source sends one beat per ``core_clk`` cycle while ``CONTROL.STREAM_ENABLE`` is set and the lane FIFO has room (see Flow control). It sends flits ``FLIT_RANGE.FIRST`` to ``FLIT_RANGE.LAST`` and then starts again at ``FIRST``. Where ``LAST`` is below ``FIRST`` the range passes flit 127 to flit 0. From the script table it sends rows ``SCRIPT_RANGE.FIRST`` to ``SCRIPT_RANGE.LAST`` in the same way, with bit 0 of ``FIRST`` taken as 0 and bit 0 of ``LAST`` taken as 1, so rows always go in pairs. A row pair is one 128b/130b block on each lane. The source changes between the flit buffer and the script table, starts and stops only at a flit boundary (after beat 3) or a row pair boundary.

A range written while the source streams acts from the next unit (flit or row pair). The source counts on from the last unit that it sent until it reaches the new ``LAST``, passing from the end of the table to its start where needed, and then starts again at the new ``FIRST``. After a change of source, whether by SOURCE_SELECT or by training, the new source starts at its ``FIRST``.

CRC and FEC
~~~~~~~~~~~

Every flit from the flit buffer gets a CRC in bytes 242 to 249 and FEC parity in bytes 250 to 255. Whatever the buffer holds in those bytes is replaced. Rows from the script table pass the encoder unchanged.

- CRC: CRC-64 with polynomial 0x42F0E1EBA9EA3693 (x^64 + x^62 + x^57 + ...), initial value 0, no final inversion, over flit bytes 0 to 241. Bits enter the division in transmission order: byte 0 first, and within a byte bit 0 first. The CRC register bit that would be sent first is the coefficient of x^63 of the remainder. CRC bit i (i = 0 for x^63) goes into flit byte 242 + i/8, bit i mod 8.
- FEC: three interleaved Reed-Solomon codes over GF(256) with field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and generator g(x) = (x + 1)(x + α), α = 0x02. Code j (j = 0, 1, 2) covers flit bytes 0 to 249 whose index is j modulo 3, in increasing order as the highest-degree coefficients first. Its two parity bytes are the remainder of m(x)·x^2 divided by g(x): the coefficient of x^1 goes into byte 250 + j and the coefficient of x^0 into byte 253 + j. The FEC covers the CRC bytes.

Lanes
~~~~~

Byte i of a beat goes to lane i mod 8. Lane l's 64-bit word for a beat holds beat bytes l, 8+l, 16+l, ..., 56+l in bits 7:0, 15:8, and so on to 63:56. Each lane sends bit 0 of its word first.

Scrambler
~~~~~~~~~

Each lane has a 23-bit Galois LFSR with polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. For each bit, in transmission order, the scrambler takes the output bit o = s[22], sends data XOR o, and steps the state: s[0] becomes o, s[i] becomes s[i-1] XOR o for i = 2, 5, 8, 16 and 21, and s[i] becomes s[i-1] for every other i. The state of lane l starts at its seed after each reset of the lane FIFO:

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Seed
     - 0x1DBFBC
     - 0x0607BB
     - 0x1EC760
     - 0x18C0DB
     - 0x010F12
     - 0x19CFC9
     - 0x0277CE
     - 0x1BB807

Beats from the script table are sent unscrambled, and the LFSR does not step during them. The scramblers restart only when the lane FIFO is reset (by a core or tx reset). When ``STREAM_ENABLE`` is cleared and set again, the flit source starts again at ``FIRST``, while the scramblers carry on from where they stopped. The 128b/130b framing carries on too, unless beats have been sent at 64 GT/s in between (see 128b/130b framing).

128b/130b framing
~~~~~~~~~~~~~~~~~

At 64 GT/s (``RATE`` = 0) every lane word goes to the FIFO as it is. At the other rates each pair of beats (beats 0 and 1, and 2 and 3, of a flit, or a script row pair) makes one 128-bit block per lane, the earlier beat's lane word first, preceded by a 2-bit sync header that is not scrambled: the bits 0 then 1 for a flit-buffer block, and 1 then 0 for a script-table block. The gearbox packs the 130-bit blocks into 64-bit words, the first bit in bit 0. 32 blocks make exactly 65 words. The framing starts at a word boundary with the first block after each reset of the lane FIFO, and with the first block after beats sent at 64 GT/s.

When the first beat at 64 GT/s follows framed blocks, the bits of the last block that do not fill a whole word are sent in one more word, ahead of the first 64 GT/s word. The rest of that word is filled with zero bits, which are not scrambled.

Flow control
~~~~~~~~~~~~

Nothing after the flit source stalls. The lane FIFO holds 64 words per lane, and the source issues a beat only when the FIFO's free space, less the words already on their way, covers it. In 128b/130b mode the source leaves one idle cycle after every 64 beats, in which the gearbox writes its 65th word. The eight lanes are written in the same ``core_clk`` cycle and read in the same ``tx_clk`` cycle, so they never drift apart.

PHY slots
~~~~~~~~~

A word slot comes every ``tx_clk`` cycle at 64 GT/s, every 2 cycles at 32 GT/s, every 4 at 16 GT/s and every 8 at 8 GT/s. Where the slots of the new rate start after the tx side takes a new RATE is free. The tx side starts to read the FIFO when it first holds 32 words, and then reads one word per slot. ``phy_tx_valid`` is high in each slot in which every lane sends a word, and low in a slot that finds the FIFO empty. ``STATUS.UNDERRUN`` is set at the first slot that finds the FIFO empty after reading has started. Reading then stops until the FIFO holds 32 words again, and no slot sets UNDERRUN again until reading has started once more. A stop of the stream that empties the FIFO sets UNDERRUN as well. At 64 GT/s one UI is two bits (PAM4). Below 64 GT/s one UI is one bit.

Slip and jitter
~~~~~~~~~~~~~~~

The jitter profile holds 256 entries of 64 bits. Each entry holds four 16-bit samples, sample 0 in bits 15:0. A sample is a delay in 1/64 UI: bits 15:6 are whole UI and bits 5:0 go to ``phy_tx_phase``. A larger sample means a later signal. With a whole-UI delay k, the word sent in slot n holds the lane's stream bits 64n − kb to 64n − kb + 63, where kb = 2k at 64 GT/s and kb = k below it, and n counts the words read from the FIFO since reset. The rate is that of the slot in which the word is sent, so the words that leave in slots of the old rate after a RATE change keep the old rate's kb. Stream bits before the first word read are 0. A larger ``phy_tx_phase`` delays the word further by that many 64ths of a UI. Going from 0 UI + 63/64 to 1 UI + 0/64 therefore delays the signal by 1/64 UI more, and repeats one UI of the stream.

The largest whole-UI delay is SLIP_WINDOW (64 UI in this design). A sample whose whole-UI part (bits 15:6) is above it is sent as exactly SLIP_WINDOW UI with phase 0, and sets ``STATUS.JITTER_SATURATED`` when it is applied to a word. A sample of SLIP_WINDOW UI and a fraction keeps its phase.

The sequencer steps through the profile while ``CONTROL.SLIP_ENABLE`` is set: sample 0 of entry 0, then samples 1, 2 and 3, then entry 1, up to entry ``JITTER_CONFIG.LAST_ENTRY``, and then entry 0 again. Each sample lasts ``JITTER_CONFIG.SAMPLE_SLOTS`` words sent (0 counts as 1), so a word gets sample number m / SAMPLE_SLOTS modulo 4 × (LAST_ENTRY + 1), rounded down, where m counts the words sent before it since the tx side took SLIP_ENABLE set, or since the last core or tx reset if that is later. Slots without a word do not advance it. The words of the first five ``tx_clk`` cycles after the tx side takes SLIP_ENABLE set are sent with delay 0 and phase 0 while entry 0 is read, and m does not count them. A tx-side reset restarts the sequencer at entry 0, restarts the counts n and m and clears the stream history, so the bits before the first word are 0 again. Every lane applies the same sample to the same slot. With ``SLIP_ENABLE`` clear, every lane has delay 0 and phase 0. Write ``JITTER_CONFIG`` only while ``SLIP_ENABLE`` is clear, and set the profile before you set ``SLIP_ENABLE``.

Registers
---------

Registers are 32 bits wide and lie at byte addresses 0x0000 to 0x001C. Bits not named read as 0 and ignore writes. A write to ``ID``, or to ``STATUS`` bits other than the W1C bits, answers OKAY and changes nothing. A write applies ``s_axi_wstrb`` bytewise. An access to an address that no register or table occupies answers SLVERR and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x53504701
     - block identifier
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] STREAM_ENABLE, [1] SOURCE_SELECT (0 flit buffer, 1 script table), [3:2] RATE (0: 64, 1: 32, 2: 16, 3: 8 GT/s), [4] SLIP_ENABLE, [5] TRAIN_START (write 1 to start training, reads 0)
   * - 0x0008
     - ``FLIT_RANGE``
     - RW
     - 0x007F0000
     - [6:0] FIRST, [22:16] LAST
   * - 0x000C
     - ``SCRIPT_RANGE``
     - RW
     - 0x003F0000
     - [5:0] FIRST, [21:16] LAST
   * - 0x0010
     - ``JITTER_CONFIG``
     - RW
     - 0x00010000
     - [7:0] LAST_ENTRY, [31:16] SAMPLE_SLOTS
   * - 0x0014
     - ``TRAIN_CONFIG``
     - RW
     - 0x00013F00
     - [5:0] FIRST_PRESET, [13:8] LAST_PRESET, [19:16] MATCH_COUNT (0 counts as 1), [31:24] TIMEOUT in units of 1024 ``core_clk`` cycles (0: none)
   * - 0x0018
     - ``STATUS``
     - RO, W1C
     - 
     - [0] JITTER_SATURATED (W1C), [1] UNDERRUN (W1C), [2] CORE_IN_RESET, [3] TX_IN_RESET, [4] RX_IN_RESET, [5] LANE_FIFO_READY, [6] TRAIN_DONE, [7] TRAIN_FAILED, [11:8] TRAIN_STATE, [21:16] TRAIN_PRESET
   * - 0x001C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0], [1], [6] and [7] enable the ``STATUS`` bits of the same number onto ``irq``

A write to ``CONTROL`` that changes RATE while STREAM_ENABLE is set, before or after the write, answers SLVERR and changes nothing. You can change RATE in the next write after the one that clears STREAM_ENABLE. The flit that the source is still issuing then keeps the old framing, as do the words already in the lane FIFO, and they are all sent in order. Words that the tx side reads after it has taken the new RATE go out in the slots of the new rate. ``JITTER_CONFIG``, ``CONTROL.RATE``, ``CONTROL.SLIP_ENABLE`` and the W1C bits of ``STATUS`` act in the tx domain: the write response comes once the tx side has taken the new value. While ``tx_clk`` is stopped outside a tx reset, a write that changes one of these values or writes 1 to a W1C bit waits until the clock runs again, and so do reads of the jitter profile, writes of its word at +4 and every access after them. While the tx side is in reset the write completes at once, and the tx side takes the register values when it leaves reset. ``STATUS.TX_IN_RESET`` is set from the start of each tx reset until the tx side has taken the register values after it. A write that is already waiting for the tx side when a tx reset asserts also completes with OKAY, and ``JITTER_CONFIG`` and ``CONTROL`` read back the written value.

``irq`` is high while any of ``STATUS`` bits 0, 1, 6 and 7 is set together with its ``IRQ_ENABLE`` bit. JITTER_SATURATED and UNDERRUN are cleared by writing 1 and by a tx reset, and keep their values through core and AXI resets.

TRAIN_STATE: 0 idle, 1 reading a preset, 2 equalization, 3 loopback, 4 done, 5 failed. TRAIN_DONE is 1 in state 4 and TRAIN_FAILED in state 5, so both clear when TRAIN_START starts a new training or a reset returns training to idle.

Tables
------

.. list-table::
   :header-rows: 1

   * - Table
     - Addresses
     - Entries
     - Entry layout
     - Written when
   * - preset
     - 0x1000 to 0x10FF
     - 64 of 28 bits, one word each
     - bits 27:0, bits 31:28 read as 0
     - the word is written
   * - jitter profile
     - 0x2000 to 0x27FF
     - 256 of 64 bits, two words each
     - word at +0: bits 31:0, word at +4: bits 63:32
     - the word at +4 is written
   * - script
     - 0x4000 to 0x4FFF
     - 64 rows of 512 bits, 16 words each
     - word w at +4w: row bits 32w+31:32w
     - word 15 is written
   * - flit buffer
     - 0x8000 to 0xFFFF
     - 512 beats of 512 bits, 16 words each
     - as for the script table
     - word 15 is written

No table macro has a byte mask, so writes go through one staging register of 16 words shared by all tables. A write to a table merges its strobed bytes into staging word w (the word's offset within its row, addr[5:2] for the script table and flit buffer, addr[2] for the jitter profile). When the write is to the last word of a row, the whole row is written from the staging register into the addressed row. A row is therefore written with whatever the staging register holds, so write every word of a row, in any order, with the last word last. A preset write goes straight to its entry, merged by its strobes with 0 in bytes not strobed. A read of a table returns the word from the table, never from the staging register.

An AXI access to a table takes the table's port ahead of the unit that reads it. The flit source and jitter sequencer read ahead of their use, so such an access never changes what is sent. A write takes effect for reads of the table that follow its response.

While the core domain is in reset, accesses to the preset, script and flit tables answer SLVERR and have no effect. While the tx domain is in reset, accesses to the jitter profile do the same. The write of the last word of a row is then lost, and the staging register keeps its words. A write of the last word that is under way when the core domain enters reset answers SLVERR, and its row may or may not be written. A read of a table that is under way when the table's domain enters reset does not wait for the reset to end. It is answered within 16 ``core_clk`` cycles after the reset port asserts, with OKAY and the word if the table had already returned it, and with SLVERR otherwise.

Training sequencer
------------------

The TS link carries the fields of each TS1 or TS2 that the error detector sees from the device under test, one 64-bit word per ordered set:

.. list-table::
   :header-rows: 1

   * - Bits
     - 7:0
     - 15:8
     - 23:16
     - 31:24
     - 39:32
     - 47:40
     - 55:48
     - 63:56
   * - TS symbol
     - 0 (0x1E TS1, 0x2D TS2)
     - 5 (training control)
     - 6
     - 7
     - 8
     - 9
     - 2 (lane number)
     - 4 (data rates)

A preset entry gives the equalization symbols that the block sends: bits 7:0 are symbol 6, bits 13:8 are symbol 7 bits 5:0, bits 19:14 symbol 8 bits 5:0, bits 25:20 symbol 9 bits 5:0 and bit 26 symbol 9 bit 6. Bit 27 is stored and not used. Symbols 7 and 8 bits 7:6 are sent as 0, and symbol 9 bit 7 as the even parity of symbols 6, 7, 8 and symbol 9 bits 6:0.

Writing 1 to ``CONTROL.TRAIN_START`` starts training at preset FIRST_PRESET, and restarts it if it is running. Write ``TRAIN_CONFIG`` only while no training runs (TRAIN_STATE 0, 4 or 5). In each preset step the sequencer reads the entry and then has every TS1 that the flit source sends from the script table carry it: in each script row pair whose lane symbol 0 (beat 0, byte l on lane l) is 0x1E, symbols 6 to 9 of that lane are replaced as above. From TRAIN_START until the first entry has been read, TS1s are sent as the script table holds them, and while a later entry is read they keep the previous one. The step ends when MATCH_COUNT TS1 words in a row arrive on the TS link whose symbols 6, 7 and 8, and bits 6:0 of symbol 9, equal those that are sent. A TS1 that differs starts the count again, and TS2 words are ignored. Where LAST_PRESET is below FIRST_PRESET, the steps pass preset 63 to preset 0.

After LAST_PRESET the sequencer goes to loopback: every TS1 sent keeps LAST_PRESET's symbols 6 to 9 and has training control bit 2 (loopback) set, and training is done when a TS1 word arrives with that bit set. Training fails when no step, and no wait in loopback, ends within TIMEOUT × 1024 ``core_clk`` cycles. While training runs (states 1 to 3), the flit source reads the script table whatever SOURCE_SELECT says, and it still needs STREAM_ENABLE. TS words that arrive while the sequencer is idle, done or failed are taken and dropped.

AXI4-Lite
---------

The slave serves one access at a time. It takes a write when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, raising ``awready`` and ``wready`` together. When a write and a read are both waiting while the slave is idle, the write goes first. The slave chooses from the valids that it sees on one ``axi_clk`` edge and raises its ready outputs in the next cycle, so a write whose valids rise after a read has been chosen waits for that read. Responses are OKAY or SLVERR (``resp`` = 2). ``bvalid`` and ``rvalid`` stay high until taken. An access whose valid falls before its handshake, because the master has entered reset, is not taken and has no effect. In the cycles in which the AXI domain is in reset, every ready and valid output is low.

Resets of one domain
--------------------

Each two-clock FIFO (the lane FIFO and the TS FIFO) is reset as a unit. A reset on either side is held on that side until the other side has shown that it is in reset too, so a reset pulse of any length reaches both sides, and neither side takes or gives a word until both sides are out of reset. The reset of a FIFO side needs the other side's clock to run. While that clock is stopped, the side in reset stays in reset, so ``ts_ready`` stays low until ``core_clk`` runs again, and the lane FIFO gives no word until ``tx_clk`` runs.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reset alone
     - Effect
   * - core
     - Core units, the lane FIFO and the TS FIFO are reset. The tx side of the lane FIFO is reset with them: ``phy_tx_valid`` falls, the slip units are cleared and the jitter sequencer restarts at entry 0. ``ts_ready`` falls until the TS FIFO is out of reset. Registers keep their values, and accesses to the core tables answer SLVERR. ``axi_clk`` keeps running. After the reset, streaming restarts from ``FIRST`` if STREAM_ENABLE is set, with fresh scrambler seeds, and training is idle.
   * - AXI
     - The AXI slave and registers return to their reset values, so streaming stops. The training sequencer is reset with them and returns to idle, with TRAIN_STATE, TRAIN_PRESET, TRAIN_DONE and TRAIN_FAILED at 0, so the flit source follows SOURCE_SELECT again. After the unit under way, the flit source may send one more unit, chosen with the reset FLIT_RANGE or SCRIPT_RANGE, before it stops. An access under way is dropped without a response. A table row whose handshake had started may or may not be written, and a write that was waiting for the tx side may or may not take effect there. The tx side otherwise keeps its values until the AXI domain is out of reset, and then takes the reset values of its registers.
   * - tx
     - The tx side and the lane FIFO are reset. The core side of the lane FIFO is reset with it: beats under way are dropped, and the flit source restarts from ``FIRST`` with fresh scrambler seeds once the FIFO is ready. Accesses to the jitter profile answer SLVERR. The tx side takes the register values when it leaves reset.
   * - rx
     - The TS FIFO is reset on both sides and ``ts_ready`` falls. Training continues and times out if no TS word arrives.

The first access after any reset is served normally: the AXI slave takes an access in the first ``axi_clk`` cycle after its reset ends, and ``ts_ready`` rises at the earliest in the first ``rx_clk`` cycle after both sides of the TS FIFO are out of reset.
