=======================
Muskoka-CHEST interface
=======================

The block ``chest`` has two valid/ready links on ``core_clk``, pilots in
from the demodulator's FFT and estimates out to the equalizer, and a
four-phase register port on ``cfg_clk``. The two clocks are asynchronous.
All registers sit in the core domain. The function behind the ports
(arithmetic, passes, restarts) is given in the *Muskoka-CHEST
specification*, which this document cites as "the specification".


Ports
=====

The ports are listed in the order of ``module chest``. ``CHAINS`` is 1 or
2 (default 2).

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 0.709 ns
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``pilot_valid``
     - in
     - 1
     - core
     - a pilot is offered
   * - ``pilot_ready``
     - out
     - 1
     - core
     - the block takes a pilot at this edge
   * - ``pilot_data``
     - in
     - 32 x CHAINS
     - core
     - one sample word per chain
   * - ``pilot_symbol``
     - in
     - 8
     - core
     - symbol tag of the pilot
   * - ``pilot_subcarrier``
     - in
     - 11
     - core
     - subcarrier of the pilot, 0 to 1,199
   * - ``est_valid``
     - out
     - 1
     - core
     - an estimate is offered
   * - ``est_ready``
     - in
     - 1
     - core
     - the equalizer takes the estimate at this edge
   * - ``est_data``
     - out
     - 32 x CHAINS
     - core
     - one sample word per chain
   * - ``est_symbol``
     - out
     - 8
     - core
     - symbol tag of the target symbol
   * - ``est_subcarrier``
     - out
     - 11
     - core
     - subcarrier, 0 to 1,199
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns. ``cfg_clk`` may stop while no access is
       in progress, and the core and both links run on.
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - register port reset, active low, asynchronous assertion
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - request
   * - ``cfg_write``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - cfg
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - shift
     - shift enable, opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs

In functional use ``scan_mode`` and ``scan_en`` are held low.

The one-chain derivative (release 1.4) is built with ``CHAINS`` = 1. Its
``pilot_data`` and ``est_data`` are 32 bits, one sample word with I in
bits 15:0 and Q in bits 31:16. Every other port keeps the width, clock and
meaning in the table, and the ports come in the same order.

Pin order
---------

The pin order is frozen with the RTL. Each edge takes its ports in the
order below, bus bits from 0 up, at a pitch of 0.192 um, west and east
pins on M4 and south pins on M5.

.. list-table::
   :header-rows: 1

   * - edge
     - order
     - placement
   * - west
     - ``pilot_valid``, ``pilot_ready``, ``pilot_data``, ``pilot_symbol``,
       ``pilot_subcarrier``
     - centred on the middle of the core's height, from north to south
   * - east
     - ``est_valid``, ``est_ready``, ``est_data``, ``est_symbol``,
       ``est_subcarrier``
     - centred on a quarter of the core's height, from north to south
   * - south
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,
       ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``,
       ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - from west to east, starting two halos east of ``wien_ram``

Pin order of the one-chain derivative
-------------------------------------

The derivative has an outline of its own (specification, section
One-chain derivative), and its pins are fixed with it. Each edge takes its
ports in the order below, bus bits from 0 up, at a pitch of 0.192 um, west
and east pins on M4 and south pins on M5. Positions are die coordinates
of the first pin and of the range that every pin of the edge must stay
in. The abstract's pins sit on the nearest routing track.

.. list-table::
   :header-rows: 1

   * - edge
     - order
     - placement
   * - west
     - ``pilot_valid``, ``pilot_ready``, ``pilot_data``, ``pilot_symbol``,
       ``pilot_subcarrier``
     - 53 pins centred on the core's middle (y = 64.8 um), from north to
       south, from y = 69.888 um to 59.904 um, range 59.0 to 71.0 um
   * - east
     - ``est_valid``, ``est_ready``, ``est_data``, ``est_symbol``,
       ``est_subcarrier``
     - 53 pins below the history pair, from north to south, from
       y = 25.008 um to 15.024 um, range 2.16 to 38.16 um
   * - south
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,
       ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``,
       ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 121 pins from west to east, from x = 82.080 um to 105.120 um,
       range 80.0 to 110.0 um, clear of the halo of ``wien_ram``
       (77.80 um)

The east range ends 4.2 um below the history pair's halo, which starts at
y = 42.36 um.


Formats
=======

- ``pilot_data`` and ``est_data`` carry chain c's sample in bits
  32c + 31 to 32c, as a sample word (specification, section Formats and
  arithmetic), I in the low 16 bits and Q in the high 16 bits.
- ``pilot_symbol`` and ``est_symbol`` are {slot[4:0], symbol[2:0]}, with
  slot 0 to 19 and symbol 0 to 5.
- ``pilot_subcarrier`` and ``est_subcarrier`` count subcarriers 0 to
  1,199. Pilot m of an RS symbol on grid g has subcarrier 2m + g.
- Register addresses are byte addresses of 32-bit registers. An address
  whose bits 1:0 are not zero, and any address missing from the register
  table, reads 0 and ignores writes. Bits that a register does not define
  read 0 and ignore writes.


Pilot link
==========

A pilot is transferred on a ``core_clk`` rising edge at which
``pilot_valid`` and ``pilot_ready`` are both high. The block acts only on
transferred pilots, so the source may change or withdraw a pilot that has
not been taken. ``pilot_ready`` comes from a register, gated only by the
core reset.

An RS symbol is sent as its 600 pilots in order m = 0 to 599, all with the
same symbol tag, on subcarriers 2m + g. Gaps in ``pilot_valid`` are
allowed anywhere.

- After a core reset ``pilot_ready`` rises by the sixth ``core_clk`` edge
  after ``core_rst_n`` rises.
- It then stays high until a symbol's 600th pilot is taken, and is low
  from the next cycle.
- It rises again when that symbol's last output sweep starts, at the
  latest in the cycle in which that sweep first offers an estimate, and no
  earlier than the cycle in which eight estimates of the sweep before it
  remain to be taken.
- Abandoning a symbol for a tag error does not lower it, with one
  exception. When the pilot taken at the edge right after a symbol's first
  pilot abandons that symbol without starting one, ``pilot_ready`` is low
  for one cycle, the second after that pilot is taken, and high again in
  the next, unless the pilot taken at the next edge starts a symbol. The
  source sees one cycle of backpressure, and no pilot is lost.


Estimate link
=============

An estimate is transferred on a ``core_clk`` rising edge at which
``est_valid`` and ``est_ready`` are both high. The ``est_`` outputs come
from registers, and ``est_valid`` is gated only by the core reset.

For each RS symbol the block sends one sweep per target symbol, in order of
the target, starting with the RS symbol itself. A sweep carries
subcarriers k = 0 to 1,199 in order, with the target's tag on
``est_symbol``. An RS symbol (even, 2) or (odd, 0) has four targets, and
(odd, 4) has two.

- Once ``est_valid`` is high it stays high, with ``est_data``,
  ``est_symbol`` and ``est_subcarrier`` unchanged, until the estimate is
  taken.
- Inside a sweep, with ``est_ready`` high, ``est_valid`` never drops (no
  bubbles). Between sweeps and between symbols it may be low.
- ``est_ready`` may be low for any number of cycles. The block then holds
  the estimate, and no estimate is lost, duplicated or reordered.


Register port
=============

Protocol
--------

The register port is a four-phase handshake on ``cfg_clk``. For one
access:

1. With ``cfg_ack`` low, the requester raises ``cfg_req`` and presents
   ``cfg_write``, ``cfg_addr`` and, for a write, ``cfg_wdata``, all from
   the same ``cfg_clk`` edge. It holds them unchanged until it sees
   ``cfg_ack`` high.
2. At the first ``cfg_clk`` edge at which the block is idle and samples
   ``cfg_req`` high, it captures ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` into ``cfg_clk`` registers. The block is idle once the
   previous access's done level has fallen. ``cfg_req`` is sampled only by
   a ``cfg_clk`` register, so a glitch between edges cannot start an
   access.
3. One cycle later, with the core out of reset, a ``cfg_clk`` register
   raises the request level, which reaches the core through a two-flop
   synchronizer. The captured address and data have settled by then
   (specification, section Clock crossings).
4. The core performs the access, waiting for a free memory cycle if it
   needs ``prof_ram`` or ``wien_ram``, holds the read data and raises a
   done level, which returns through a two-flop synchronizer.
5. The block captures the read data into a ``cfg_clk`` register, drives it
   on ``cfg_rdata`` and raises ``cfg_ack``. At the same edge the request
   level to the core falls.
6. The requester takes ``cfg_rdata`` (for a read) and drops ``cfg_req``.
7. At the first edge at which the block samples ``cfg_req`` low,
   ``cfg_ack`` falls. ``cfg_rdata`` keeps its value until the next access
   is acknowledged, unless a reset intervenes (section Resets against
   transfers).
8. The requester waits for ``cfg_ack`` low before it raises ``cfg_req``
   again.

When no reset intervenes, ``cfg_ack`` rises at most ten ``cfg_clk``
cycles after the requester raises ``cfg_req`` with ``cfg_ack`` low, back
to back accesses included. A write's acknowledge sets ``cfg_rdata`` to 0. A
requester that drops ``cfg_req`` before ``cfg_ack`` breaks the protocol.
The access that was captured is still performed, and ``cfg_ack`` then
rises for one cycle.

The capture edge of step 2 is the only edge at which the block reads
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` for an access. After an
access the block is idle again from the second ``cfg_clk`` edge after the
one at which ``cfg_ack`` fell, so a request raised before then is captured
at that edge. Inputs that change before the capture edge are taken as they
stand at it. A requester that changes them after it while ``cfg_req``
stays high breaks step 1, but the access is not altered. The block
performs the captured access, also when a core reset makes it perform the
access again, and a read returns the data of the captured address. The
inputs are next read at the capture edge of the following access.

Registers
---------

Staged registers read back their staged value. COMMIT copies the staged
registers to the active set, which the datapath uses. The active set cannot
be read.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 48 18

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x0000
     - ID
     - RO
     - 31:16 0x4348, 3:0 ``CHAINS``
     - 0x4348_0002 (``CHAINS`` = 2), 0x4348_0001 (``CHAINS`` = 1)
   * - 0x0004
     - CTRL
     - WO
     - 0 RESTART (writing 1 restarts the next symbol)
     - reads 0
   * - 0x0008
     - STATUS
     - RW1C, RO
     - 0 TAG_ERROR, 1 RESTART_ERROR, 2 RESTART_SUCCESSOR, 3 RESTART_AREA,
       4 RESTART_GAP, 5 RESTART_BIT (write 1 to clear), 8 BUSY (RO)
     - 0
   * - 0x000C
     - STATE
     - RO
     - 1:0 depth, 7:4 class_last, 8 class_valid, 31:16 symbols_done
     - 0
   * - 0x0010
     - AREA_ID
     - RW, staged
     - 7:0 MBSFN area ID
     - 0
   * - 0x0014
     - DENOISE
     - RW, staged
     - 2:0 ALPHA, 6:4 S, 11:8 XSHIFT, 23:16 THRESH, 24 KEEP_ALL
     - 0x0030_0B52
   * - 0x0018
     - DOPPLER
     - RW, staged
     - 3:0 DEFAULT_CLASS
     - 0
   * - 0x001C
     - GAP_LIMIT
     - RW, staged
     - 23:0 cycles
     - 0x0020_0000
   * - 0x0020
     - COMMIT
     - WO
     - 0 COMMIT (writing 1 copies the staged set to the active set)
     - reads 0
   * - 0x0024
     - TAPS_KEPT
     - RO
     - 10:0 COUNT, 16 VALID
     - 0
   * - 0x0040 + 4i
     - TH_LAG1_i (i = 0 to 7)
     - RW, staged
     - 15:0 threshold 2i, 31:16 threshold 2i + 1 (none for i = 7)
     - see below
   * - 0x0060 + 4i
     - TH_LAG2_i
     - RW, staged
     - as TH_LAG1_i
     - see below
   * - 0x0080 + 4i
     - TH_LAG3_i
     - RW, staged
     - as TH_LAG1_i
     - see below
   * - 0x0100
     - WIEN_ADDR
     - RW
     - 7:0 word address in ``wien_ram``
     - 0
   * - 0x0104
     - WIEN_LO
     - RW
     - A write loads the holding register. A read returns bits 31:0 of
       ``wien_ram[WIEN_ADDR]``.
     - holding register 0
   * - 0x0108
     - WIEN_HI
     - RW
     - A write stores {data, holding register} to
       ``wien_ram[WIEN_ADDR]`` and then adds one to WIEN_ADDR (mod 256).
       A read returns bits 63:32 of ``wien_ram[WIEN_ADDR]``.
     - none
   * - 0x0200
     - PROF_ADDR
     - RW
     - 9:0 profile tap
     - 0
   * - 0x0204
     - PROF_DATA
     - RO
     - 31:0 profile tap PROF_ADDR from ``prof_ram``
     - none

Field notes:

- CTRL.RESTART sets a flag that the next first pilot applies. That symbol
  restarts (depth 0, profile not valid, STATUS.RESTART_BIT), and
  class_valid is cleared at that point. Several writes before it act
  once.
- STATUS bits 5:0 are sticky. TAG_ERROR is set by any pilot that breaks
  the tag rules. Bits 5:1 are set at a first pilot for each cause of its
  restart (RESTART_ERROR for a tag error since the previous first pilot).
  Being the first symbol after a core reset sets none of them. Writing 1 clears a bit, and when an event sets the bit in the
  same cycle, the bit stays set. BUSY is 1 while a symbol is open or any
  pass runs.
- STATE.depth is the depth of the latest symbol whose first pilot was
  taken. symbols_done counts RS symbols whose last estimate has been
  taken, modulo 2^16. A read of STATUS or STATE returns all fields as they
  stood in one ``core_clk`` cycle. That cycle lies between the read's
  ``cfg_req`` rising and its ``cfg_ack`` rising, and each field shows a
  pilot or estimate taken at the ports within 24 ``core_clk`` cycles of
  it.
- AREA_ID seeds the scrambling and takes part in the restart check.
- DENOISE.ALPHA is the averaging shift (0 to 7), XSHIFT the profile shift
  (0 to 15) and THRESH the noise-floor factor T in Q4.4 (48 is 3.0).
  DENOISE.S (4 to 7) is stored as S - 4 in bits 5:4. Bit 6 reads 1 and
  ignores writes, so a write of 3 in bits 6:4 reads back as 7. Reset
  values are ALPHA 2, S 5, XSHIFT 11 and THRESH 48.
- DENOISE.KEEP_ALL turns the tap mask off. A symbol whose context has
  KEEP_ALL = 1 keeps all 1,024 taps in its mask step. Profile averaging,
  the noise floor, PROF_DATA, the Doppler pass, the output pass and the
  throughput are the same for both values. Like the other DENOISE fields,
  KEEP_ALL reaches a symbol only through COMMIT and the symbol's context,
  which is taken at its first pilot. A COMMIT during a denoise pass
  therefore never changes that pass (the copy waits until the symbol has
  left its Doppler pass), and the first symbol whose first pilot comes
  after the copy uses the new value.
- TAPS_KEPT.COUNT is the number of taps, 0 to 1,024, that the latest
  completed mask step kept, and VALID is set when a mask step completes.
  Both change in the cycle in which a denoise pass ends, which is before
  the forward transform of that symbol and so before its first estimate.
  The next symbol's pass ends no earlier than 3,600 ``core_clk`` cycles
  after the last estimate of the symbol before it has been taken, because
  its inverse transform (ten stages of at least 256 cycles) and its
  denoise pass (1,024 taps) start only once that output pass has ended. A read after a
  symbol's last estimate and within that time returns the symbol's own
  count. Only a core reset clears TAPS_KEPT. A restart keeps it, so the
  count of the previous symbol stays readable until the next mask step
  completes, and an abandoned symbol, which runs no denoise pass, leaves
  it unchanged. A count of 0 with VALID set means that every tap was
  zeroed. Both chains apply the same mask, so there is one count. A read
  returns COUNT and VALID as they stood in one ``core_clk`` cycle.
- Release 1.0 lacks both fields. Its DENOISE bit 24 reads 0 and ignores
  writes, and 0x0024 reads 0. Release 1.1, built as an ECO on release
  1.0's layout, adds them and changes nothing else at the ports or in the
  registers.
- GAP_LIMIT is the largest number of core cycles between the first pilots
  of two symbols without a restart (reset 2^21).
- TH_LAGL_i hold the unsigned Q1.15 Doppler thresholds TH_L of lag L.
  All three lags reset to TH_L[i] = 32,768 - 2,048 (i + 1), that is words
  0x7000_7800, 0x6000_6800, 0x5000_5800, 0x4000_4800, 0x3000_3800,
  0x2000_2800, 0x1000_1800 and 0x0000_0800 for i = 0 to 7.
- A Wiener word holds w_j in bits 16j + 15 to 16j (signed Q1.14) at
  address {class[3:0], depth[1:0], offset[1:0]}. ``wien_ram`` is not
  cleared by any reset, so software loads the table after each core
  reset, before the first RS symbol.
- PROF_DATA is meaningful once a denoise pass has run since the last
  restart.


Where requests meet
===================

Register access and passes on one memory
----------------------------------------

``prof_ram`` is shared by the denoise pass and the PROF_DATA read, and
``wien_ram`` by the weight read of each RS symbol and the WIEN_LO and
WIEN_HI accesses. The datapath has priority, and a register access waits
for a cycle that the datapath leaves free. The denoise pass uses
``prof_ram`` in at most two cycles of every four, and the weight read uses
``wien_ram`` for at most four cycles in a row, so the wait is at most four
``core_clk`` cycles and is inside the latency bound above. Ingress, the
transforms and the Doppler pass use neither memory, so during them a
register access finds the memory free in any cycle. The datapath never
writes ``wien_ram`` and the register port never writes ``prof_ram``.

- A PROF_DATA read during a denoise pass returns the tap as stored in the
  cycle of the read, which is its value either before or after this pass
  updated it. The order is free, and either way the value is a whole tap.
- This holds for the first denoise pass after a restart too. A read of a
  tap that the pass has not yet written returns either the value left
  from before the restart or the new tap P'(d) = p(d). This pass reads no
  old tap, but like any pass it may hold ``prof_ram`` in two cycles of
  every four, so a read may wait until after the write. Either outcome is
  correct, and software that needs the new profile reads it after the
  pass.
- A WIEN_HI write to a word that a symbol's weight read also reads gives
  that symbol either the old or the new word. The order is free, word by
  word. To give each symbol one consistent table, software writes the
  table while STATUS.BUSY is 0.
- A WIEN_LO or WIEN_HI read during a weight read returns the word as it
  stands, which is the same for both orders.

Wiener writes by halves
-----------------------

A write to WIEN_LO loads the 32-bit holding register and nothing else. A
write to WIEN_HI stores {WIEN_HI data, holding register} to
``wien_ram[WIEN_ADDR]`` and then adds one to WIEN_ADDR, so a table is
loaded as WIEN_ADDR = 0 followed by 256 pairs of WIEN_LO and WIEN_HI
writes.

- The holding register is not cleared by WIEN_HI. A second WIEN_HI without
  a new WIEN_LO stores the same low half again.
- A write to WIEN_ADDR between WIEN_LO and WIEN_HI moves the store to the
  new address and keeps the holding register.
- Reads of WIEN_LO and WIEN_HI return the memory word at WIEN_ADDR, not
  the holding register, and leave WIEN_ADDR unchanged.
- WIEN_ADDR wraps from 255 to 0.

Settings written while symbols are in flight
--------------------------------------------

A symbol uses the active set as it stands at its first pilot, together
with its depth and class, until the end of its output pass. Writes to
staged registers change only the staged set and do not affect a symbol in
flight.

- A COMMIT write sets a pending copy. The copy takes place in the first
  cycle in which no symbol lies between its first pilot and the end of its
  Doppler pass (or its abandonment), which is the cycle of the COMMIT
  write itself when no symbol is in that window.
- A first pilot taken at the edge at which the copy takes place opens the
  window after the copy, so that symbol uses the new set.
- After an abandonment, a symbol whose first pilot is taken at the first
  edge after the abandoning pilot uses the old set, and a later one uses
  the new set.
- The copy takes the staged values of the cycle in which it takes place,
  so a staged write made after a COMMIT but before its copy goes with the
  copy. Several COMMIT writes before one copy act once.
- The window closes at the end of the symbol's Doppler pass, before the
  next symbol's first pilot can be taken, so a pending copy waits for at
  most one symbol that is not abandoned.
- GAP_LIMIT is compared at a first pilot with the value of the set that
  the symbol uses.

Pilots of the next RS symbol
----------------------------

``pilot_ready`` rises for RS symbol t + 1 when the last sweep of t starts
(section Pilot link). The pilots of t + 1 are then taken while t's last
sweep runs, and t + 1's first pilot takes its context and makes its
restart decision at that moment, whatever t still has to send. The
inverse transform of t + 1 starts only when the last sweep of t has
ended. Pilots offered before ``pilot_ready`` rises simply wait. The
estimates of t + 1 follow the last estimate of t.

``est_ready`` stalls
--------------------

A stall holds the current estimate and stops the sweep. Nothing is lost,
duplicated or reordered, and the sweep resumes with the next subcarrier
after the held estimate is taken. Stall cycles add one for one to the
symbol's latency. Pilots of t + 1 are still taken while the last sweep of
t is stalled, up to its 600th pilot. With ``est_ready`` high the sweep
offers an estimate in every cycle.

Pilots with wrong tags
----------------------

A pilot offered while ``pilot_ready`` is high is always taken. The tags
decide what becomes of it.

- With no symbol open, a pilot starts a symbol only if its symbol tag is
  an RS position (slot at most 19, symbol 2 in an even slot, 0 or 4 in an
  odd slot) and its subcarrier equals the grid g of that symbol. Any other
  pilot is dropped and sets STATUS.TAG_ERROR, and the next symbol
  restarts.
- With a symbol open after m pilots (1 to 599), the next pilot must carry
  the same symbol tag and subcarrier 2m + g. Otherwise the open symbol is
  abandoned, with no estimates and no history write, STATUS.TAG_ERROR is
  set, the next symbol restarts, and the same pilot is then judged as a
  possible first pilot under the rule above.
- After its 600th pilot a symbol is closed and ``pilot_ready`` is low
  (section Pilot link).
- An abandoned symbol counts as the previous symbol for the successor,
  area and gap checks of the next one.

Resets against transfers
------------------------

Each reset must last at least its minimum length (specification, section
Resets). The outcomes below hold for any reset of that length, at any
point of a transfer.

Core reset alone:

- ``pilot_ready`` and ``est_valid`` fall as the reset asserts. A pilot or
  estimate counts as transferred only if the edge came before the
  assertion. A pilot taken before it belongs to the dropped symbol.
- The symbol open in ingress and any symbol in a pass are dropped, and
  no further estimates of them are sent. The first pilot after the reset
  starts a new symbol, which restarts.
- A register access whose ``cfg_ack`` has not risen when the reset asserts
  is performed again once the core is up, whether or not the core had
  already performed it. ``cfg_ack`` then rises with read data taken after
  the reset, and a write stands after the reset. A repeated access acts on
  the reset state (a repeated WIEN_HI write, for example, stores at
  address 0 with a zero low half). ``cfg_ack`` does not rise while
  ``core_rst_n`` is low. If the reset comes just before the edge that
  would have raised ``cfg_ack``, ``cfg_rdata`` may take that access's read
  data from before the reset at that edge, and the data taken after the
  reset replace them when ``cfg_ack`` rises.
- An access whose ``cfg_ack`` rose before the reset asserted was performed
  once and is not repeated. The reset then clears the registers as any
  reset does, and ``cfg_ack`` and ``cfg_rdata`` keep their values until
  the requester drops ``cfg_req``.
- Which of the two applies is set by the ``cfg_clk`` edge at which
  ``cfg_ack`` rises. An assertion inside that edge's setup window can take
  either path, but only one of them.
- A request raised during the core reset is captured, launched once the
  core is up, and performed once.

Configuration reset alone:

- ``cfg_ack`` falls as the reset asserts, or does not rise. At the first
  ``cfg_clk`` edge of the reset ``cfg_rdata`` is cleared and the request
  level to the core falls, and the core may still take an access launched
  before that edge.
- An access that the core had already taken is performed once. An access
  that it had not taken is not performed. The requester cannot tell which.
- ``cfg_req`` is ignored during the reset. A ``cfg_req`` that is high after
  ``cfg_rst_n`` rises is taken as a new access by the sixth ``cfg_clk``
  edge at the latest, performed and acknowledged. An access held across
  the reset, or repeated after it, may thus act twice. That matters only
  for a WIEN_HI write, whose second store goes to the next address.
- The pilot and estimate links and the symbols in flight are not
  affected.

With both resets together the links behave as for a core reset. A register
access in progress is not acknowledged, and its only lasting effect can be
a ``wien_ram`` word that a WIEN_HI write had already reached. A
``cfg_req`` still high after both resets is taken as a new access, as
above, and performed once the core is up.
