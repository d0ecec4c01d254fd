drsd interface
==============

drsd takes four carrier sample streams and a timestamp on `clk`, gives one report word per confirmed DRS
occasion on a valid/ready port, and is configured and read over APB3 on `pclk`. Every input except `rpt_ready`
goes first to a flip-flop, and every output comes from a flip-flop. The top has no parameters. What the block
computes is defined in *drsd specification and plan*. The sections up to Resets describe the base, and the final
drop differs from it only as section Final drop states, with the same ports.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - `clk`
     - in
     - 1
     -
     - core clock, 904.22 ps
   * - `rst_n`
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - `rx0_valid` .. `rx3_valid`
     - in
     - 1 each
     - clk
     - one sample of carrier C in this cycle
   * - `rx0_data` .. `rx3_data`
     - in
     - 64 each
     - clk
     - sample of carrier C (format below)
   * - `rx_time`
     - in
     - 24
     - clk
     - time in Ts = 1/30.72 MHz, wraps at 2^24
   * - `rpt_valid`
     - out
     - 1
     - clk
     - `rpt_data` holds a report
   * - `rpt_data`
     - out
     - 64
     - clk
     - report word
   * - `rpt_ready`
     - in
     - 1
     - clk
     - receiver takes the word in this cycle
   * - `pclk`
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to `clk`
   * - `presetn`
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside
   * - `apb_psel`, `apb_penable`, `apb_pwrite`
     - in
     - 1 each
     - pclk
     - APB3 control
   * - `apb_paddr`
     - in
     - 12
     - pclk
     - byte address
   * - `apb_pwdata`
     - in
     - 32
     - pclk
     - write data
   * - `apb_prdata`
     - out
     - 32
     - pclk
     - read data
   * - `apb_pready`
     - out
     - 1
     - pclk
     - 0 while the APB side is in reset, else 1
   * - `apb_pslverr`
     - out
     - 1
     - pclk
     - error response
   * - `irq`
     - out
     - 1
     - pclk
     - interrupt, active high, level
   * - `scan_en`
     - in
     - 1
     - both
     - scan shift enable (shift mode only)
   * - `test_mode`
     - in
     - 1
     -
     - 1 in shift mode (clock gates on, reset synchronizers bypassed), 0 in functional mode
   * - `scan_in`
     - in
     - 16
     - both
     - scan chain inputs
   * - `scan_out`
     - out
     - 16
     - both
     - scan chain outputs (0 in the RTL, chains are stitched in layout)

The ports are in this order in the module header.

Carrier ports
-------------

`rxC_valid` high for one cycle carries one sample of carrier C on `rxC_data`. Samples of one carrier are at least
8 clk cycles apart (576 at line rate). All carriers may deliver in the same cycle.

.. list-table::
   :header-rows: 1

   * - Bits of `rxC_data`
     - Content
   * - [16a+7 : 16a]
     - I of antenna a (a = 0 .. 3), signed 8 bits
   * - [16a+15 : 16a+8]
     - Q of antenna a, signed 8 bits

- A sample's timestamp is `rx_time` in the cycle its valid is high. `rx_time` must keep that value for the two
  clk cycles after the valid, because the window test is taken then. At line rate it holds for 576 cycles.
- Consecutive samples of one carrier are 16 Ts apart. The block does not check this. It places an occasion by
  the timestamp of its PSS's first sample, counted from the window opening, so samples ignored while the carrier
  is disabled do not shift the offset or timestamp of a later occasion.
- `rx_time` is read every cycle (the window timer runs from it), so it stays valid between samples. The carriers
  share it.
- Only a write of DMTC_OPEN_C aligns carrier C's window timer with `rx_time`. When `rx_time` jumps (for example
  when the front end restarts), software writes a fresh DMTC_OPEN_C.
- Samples of a disabled carrier (CTRL bit C = 0) are ignored.
- Samples are ignored while the core is in reset. A core reset leaves every carrier disabled until the reloaded
  configuration is captured, about 100 ns after `rst_n` rises (see Resets). Samples of an enabled carrier are
  taken from that capture on.
- The first sample of a carrier after a core reset has index 0. The block keeps the last 1,024 samples of each
  carrier.

The block correlates four carriers at line rate with room to spare. When samples come faster than it can
correlate, it skips ahead (see Overflow).

Reports
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:61]
     - type (table below)
   * - [60:59]
     - carrier
   * - [58:50]
     - PCI
   * - [49]
     - SSS subframe (0 = subframe 0, 1 = subframe 5)
   * - [48:38]
     - offset in samples from the opening of the DMTC window, mod 1920
   * - [37:14]
     - timestamp of the first sample of the PSS (Ts, mod 2^24)
   * - [13:0]
     - measured value (occasion RSRP for types 1 and 2)

.. list-table::
   :header-rows: 1

   * - Type
     - Meaning
   * - 1
     - occasion of a cell that took a new entry in the cell table
   * - 2
     - occasion of a cell already tracked
   * - 4
     - CSI-RSRP of resource 0 (reserved for the final drop)
   * - 5
     - CSI-RSRP of resource 1 (reserved for the final drop)
   * - 0, 3, 6, 7
     - unused

Report port
-----------

- A word is transferred in a cycle in which `rpt_valid` and `rpt_ready` are both 1.
- `rpt_ready` acts in the same cycle. The output register loads the next word when `rpt_valid` is 0 or
  `rpt_ready` is 1, so a word can be taken in every cycle.
- While `rpt_valid` is 1 and `rpt_ready` is 0, `rpt_data` holds.
- `rpt_valid` does not wait for `rpt_ready`, and `rpt_ready` may be 1 without a word.
- `rpt_valid` is 0 while the core is in reset. A core reset discards every word held in the port, the one in
  the output register included.
- Behind the output register is a FIFO of 16 words, so up to 17 words wait while `rpt_ready` is low.
- A report is dropped whenever the FIFO holds 16 words, even in a cycle in which a word leaves it.

Order of reports:

- Within one carrier, reports leave in the order of candidate position, then reference (N_ID_2), then hypothesis
  rank (the better SSS metric first).
- Between carriers the order is free.

Registers
---------

APB3 with zero wait states outside reset. The address is decoded in the setup phase, and `apb_prdata`,
`apb_pslverr` and `apb_pready` come from flip-flops in the access phase. A write takes effect at the access phase.
Bits not listed read 0 and ignore writes. A read of a register the core updates returns the latest snapshot
from the core (see Requests that meet).

.. list-table::
   :header-rows: 1
   :widths: 12 18 7 38 25

   * - Address
     - Name
     - Access
     - Bits
     - Reset value
   * - 0x000
     - ID
     - RO
     - [31:0] 0x44525344 ("DRSD")
     - 0x44525344
   * - 0x004
     - CAPS
     - RO
     - [3:0] LANES, [7:4] carriers, [8] CSI-RSRP present
     - 0x043 (3 lanes)
   * - 0x00C
     - REVISION
     - RO
     - [3:0] metal revision, [7:4] RTL revision
     - 0x00000000
   * - 0x010
     - CTRL
     - RW
     - [3:0] carrier enable
     - 0
   * - 0x014
     - PSS_THRESHOLD
     - RW
     - [11:0] thr_pss
     - 120
   * - 0x018
     - SSS_THRESHOLD
     - RW
     - [7:0] thr_sss
     - 77
   * - 0x01C
     - CRS_THRESHOLD
     - RW
     - [7:0] thr_crs
     - 77
   * - 0x020
     - JITTER
     - RW
     - [10:0] jitter tolerance in samples
     - 3
   * - 0x024
     - CELL_SELECT
     - RW
     - [5:0] entry index, [9:8] carrier
     - 0
   * - 0x030
     - STATUS
     - RO
     - [3:0] armed, [7:4] window active, [11:8] opening needed, [12] core configured, all from the snapshot.
       [13] configuration transfer pending, read live (table below)
     - [12:0] 0 until the first snapshot, [13] 1
   * - 0x034
     - IRQ_STATUS
     - W1C
     - [0] report dropped, [1] positions skipped, [2] candidate dropped, [3] job late, [4] opening needed,
       [5] in the final drop from metal revision 1 of release 1.2 on (REVISION 0x11 and 0x30, section Metal
       revision 1)
     - 0
   * - 0x038
     - IRQ_ENABLE
     - RW
     - [4:0], one per IRQ_STATUS bit, and [5] in the final drop from metal revision 1 of release 1.2 on
       (REVISION 0x11 and 0x30, section Metal revision 1)
     - 0
   * - 0x040 + 0x10 C
     - DMTC_OPEN_C
     - RW
     - [23:0] window opening (Ts). A write arms carrier C.
     - 0
   * - 0x044 + 0x10 C
     - DMTC_PERIOD_C
     - RW
     - [23:0] window period (Ts)
     - 1228800 (40 ms)
   * - 0x048 + 0x10 C
     - DMTC_DURATION_C
     - RW
     - [23:0] window duration (Ts)
     - 184320 (6 ms)
   * - 0x080
     - CORR_COUNT
     - RO
     - [31:0] correlations computed, wraps
     - 0 until the first snapshot
   * - 0x084
     - SKIP_COUNT
     - RO
     - [15:0] positions skipped, saturates
     - 0 until the first snapshot
   * - 0x088
     - CAND_COUNT
     - RO
     - [15:0] candidates accepted, wraps
     - 0 until the first snapshot
   * - 0x08C
     - CAND_DROP
     - RO
     - [15:0] candidates dropped for want of a slot, saturates
     - 0 until the first snapshot
   * - 0x090
     - JOB_LATE
     - RO
     - [15:0] candidates dropped at a late load, saturates
     - 0 until the first snapshot
   * - 0x094
     - CONFIRM_COUNT
     - RO
     - [15:0] confirmed occasions, wraps
     - 0 until the first snapshot
   * - 0x098
     - RPT_DROP
     - RO
     - [15:0] reports dropped at a full FIFO, saturates
     - 0 until the first snapshot
   * - 0x09C
     - SNAPSHOT_COUNT
     - RO
     - [15:0] status snapshots received since `presetn`, wraps
     - 0
   * - 0x0A0
     - CELL_WORD_LO
     - RO
     - selected cell word [31:0]
     - 0 until the first snapshot
   * - 0x0A4
     - CELL_WORD_HI
     - RO
     - selected cell word [63:32]
     - 0 until the first snapshot
   * - 0x0A8
     - CELL_VALID
     - RO
     - [0] selected entry valid (0 for index 32 to 63)
     - 0 until the first snapshot
   * - 0x400 to 0x7FC
     - reserved
     -
     - reserved for the CSI-RS configuration of the final drop. Reads 0, writes are ignored, no error.
     -

ID, CAPS and REVISION are constants of each revision. Software tells the revisions apart by REVISION and finds
CSI-RSRP by CAPS bit 8. The metal revision changes only with a metal-only fix of the layout, and the RTL revision
only with a new RTL release.

C is the carrier, 0 to 3. The counters of the core restart from 0 at a core reset and do not change at an APB
reset alone. The cell word has the entry format of *drsd specification and plan*, section Cell state (PCI in
[8:0], offset in [19:9], subframe in [20], count in [28:21], last-seen window in [36:29], RSRP accumulator in
[63:37]). For index 32 to 63 the word is whatever the reserved half holds.

STATUS bits [12:0] come from the latest snapshot, and bit 13 is the APB side's own and is read live:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - 1 when
   * - [3:0]
     - carrier C's timer is armed
   * - [7:4]
     - carrier C's window is open
   * - [11:8]
     - carrier C needs an opening (a DMTC_OPEN_C write)
   * - [12]
     - the core has captured a configuration since its reset
   * - [13]
     - a configuration transfer is in flight, a register write has not been sent yet, or the defaults update
       after `presetn` is still to be sent. It reads 1 right after a configuration write, and from `presetn`
       until the defaults update has been sent and acknowledged, also before the first snapshot.

The thresholds act as follows (definitions in *drsd specification and plan*):

- PSS: (metric << 4) > thr_pss x (E >> 8)
- SSS: (M_h << 8) > thr_sss x Es
- CRS: (Mc << 8) > thr_crs x Ec

The threshold reset values are placeholders, and software writes its own. Recommended values are given in *drsd
specification and plan*, section Thresholds. A JITTER change applies from the cycle it reaches the core, also to
an occasion being matched.

Errors
~~~~~~

`apb_pslverr` is 1, the read data is 0 and nothing changes for:

- an address that no register occupies (for example 0x008, 0x04C, 0x0AC, 0x800)
- an address with `apb_paddr[1:0]` other than 0, the reserved range included
- a write to a RO register (ID, CAPS, REVISION, STATUS, the counters, SNAPSHOT_COUNT, the cell words)

Reads of any register in the map and writes to RW and W1C registers answer OKAY. The reserved range answers
OKAY, at word addresses.

Interrupt
~~~~~~~~~

IRQ_STATUS bits 0 to 3 are set when a new snapshot shows that RPT_DROP, SKIP_COUNT, CAND_DROP or JOB_LATE
changed from the snapshot before. Bit 4 is set at every snapshot in which any carrier needs an opening, so
clearing it holds only once every carrier is armed.

- The first snapshot after `presetn` sets bit 4 if a carrier needs an opening, and never sets bits 0 to 3. It
  only sets the reference for the counters.
- A core reset returns the counters to 0. For a counter that was nonzero this is a change and sets its bit, and
  for a counter that was already 0 it sets nothing.

A write of 1 clears a bit, and a set in the same cycle wins. `irq` is a pclk flip-flop that is 1 while any
IRQ_STATUS bit is set together with its IRQ_ENABLE bit.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A configuration write updates the register at once, and the core receives the values with the next transfer,
about 30 ns later. Several writes while one transfer is in flight go to the core together in the next one.

A transfer that carries at least one new write of DMTC_OPEN_C is an opening load for carrier C in the core. The
last value written before the transfer is loaded, and earlier writes since the previous transfer are not. The
rules for software:

- Write DMTC_OPEN_C only once STATUS has read core configured (bit 12) = 1 and transfer pending (bit 13) = 0
  since the last reset. An opening that goes to the core with the defaults update after `presetn`, or with the
  reload after a core reset, is not loaded.
- Write an opening that lies less than 2^23 Ts (273 ms) ahead of `rx_time`. An opening that lies behind
  `rx_time` by less than 2^23 Ts is advanced period by period, one period every two clk cycles, and a window
  opens if `rx_time` is still inside it.

Writes to the other registers never reload an opening.

Overflow
--------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Condition
     - Behaviour
     - Counter and interrupt
   * - Correlation backlog of a carrier over 300 samples
     - before its next reference-0 pass the carrier skips to the newest computable positions
     - SKIP_COUNT (positions), bit 1
   * - Candidate finds its four slots (per carrier and reference) taken
     - the new candidate is dropped
     - CAND_DROP, bit 2
   * - Job loads after its samples may be overwritten
     - the whole candidate is dropped
     - JOB_LATE, bit 3
   * - Report pushed into a full FIFO
     - the new word is dropped, the queued words stay
     - RPT_DROP, bit 0

SKIP_COUNT, CAND_DROP, JOB_LATE and RPT_DROP stop at 0xFFFF. CORR_COUNT, CAND_COUNT, CONFIRM_COUNT and
SNAPSHOT_COUNT wrap.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - History bank write and read in one cycle
     - The read wins and the write waits in its carrier's buffer. It is never dropped, because the bank is free
       again within the 8 cycles before the carrier's next sample.
   * - Correlator and verifier on the sample bus
     - The verifier loads only between position sets, never between the three passes of one set.
   * - APB read of a register the core updates
     - The counters, STATUS bits [12:0] and the cell words are snapshots, less than 100 ns old, never torn.
       STATUS bit 13 is read live.
   * - Interrupt set and W1C of the same IRQ_STATUS bit in one cycle
     - The set wins.
   * - Report push while the FIFO is full
     - The new word is dropped and counted in RPT_DROP.
   * - CTRL bit C cleared with occasions of carrier C being verified
     - Once the write reaches the core, every candidate of carrier C ends without a report or a count, one in
       progress at the end of its current step, and no new candidate of carrier C is taken while the bit is
       clear. An occasion whose report the core has already produced still leaves. The other carriers go on.
       `presetn` alone does the same to every carrier, since its defaults disable them all.
   * - Occasion while the cell table is busy
     - Occasions are handled one at a time, each with its full table scan.
   * - CELL_SELECT word and a table update
     - The selected word is read only when the cell state is idle, so it shows an entry before or after an
       update, never a mix. CELL_WORD_LO and CELL_WORD_HI are read in two transfers and each returns the latest
       snapshot, so a pair read across a table update may come from two states of the entry. The word for a new
       CELL_SELECT appears once the selection has reached the core and the unit is idle. Software waits for
       STATUS[13] = 0 and then 200 ns before it reads the cell words.
   * - Configuration write while a transfer is in flight
     - The register updates at once and is sent after the ack, with the latest values.
   * - Two writes of one DMTC_OPEN_C before a transfer
     - One opening load, with the value written last.
   * - Reports of different candidates
     - Free across carriers. Within a carrier by position, then reference, then hypothesis rank.

Resets
------

Each reset is asserted and released through a two-stage synchronizer in its own clock. The block is in reset
from two or three cycles after the port falls until two or three cycles after it rises.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reset
     - Minimum low
     - Outcome of this reset alone
   * - `rst_n`
     - 8 clk cycles
     - History, candidates, cell table, report FIFO and the core's counters are cleared. `rpt_valid` falls within
       4 clk cycles of `rst_n` falling, and the words not yet taken are lost. The APB registers keep their values
       and stay accessible, and the counters read the old values until the first snapshot after the reset. The
       programmed configuration is sent to the core again without software action, about 100 ns after the
       reset ends, whatever the number of earlier writes. Every carrier stays unarmed, so STATUS[11:8] shows
       opening needed and IRQ_STATUS bit 4 is set. Detection resumes on a carrier after software writes a fresh
       DMTC_OPEN_C.
   * - `presetn`
     - 4 pclk cycles
     - Every register returns to its reset value, IRQ_STATUS and `irq` are 0, and SNAPSHOT_COUNT and the
       snapshot registers read 0 until the first snapshot (STATUS bit 13, read live, is 1 until the defaults
       have been sent and acknowledged). One transfer then sends the defaults to the core,
       which disables and unarms every carrier. History, cell table, counters and queued reports are kept, and
       queued reports still leave on the report port. The counters read their unchanged core values from the
       first snapshot on.

At power-up both resets are asserted together, and `presetn` must fall no later than `rst_n` rises. From any
start state, both resets at their minimum lengths then leave every register at its reset value, every carrier
disabled and unarmed, no window active and win_num 0. The core takes no configuration in the first 43 ns after
its reset ends, so the programmed configuration reaches it with the resend that follows a core reset.

No transfer is accepted in reset:

- `apb_pready` is a flip-flop. It falls one pclk cycle after the internal APB reset asserts, which is within
  4 pclk cycles of `presetn` falling, and returns to 1 within 4 pclk cycles of `presetn` rising. A transfer that
  overlaps the fall of `presetn` has no defined outcome.
- A transfer whose setup phase falls while the internal APB reset is still asserted, the first pclk cycle after
  `presetn` rises included, waits for `apb_pready` and then completes with correct data, against the reset
  values.
- After a core reset alone, an APB transfer in the first pclk cycle after `rst_n` rises completes without wait
  states.
- `rpt_valid` is 0 while the core is in reset. Carrier samples follow the rule in Carrier ports.

The scan ports are used in shift mode only. In functional mode `scan_en` and `test_mode` are 0.

Final drop
----------

The final drop adds the CSI-RS resource registers, two counters and the report types 4 and 5, and it reads its
own CAPS and REVISION values. Everything else in this document holds for it unchanged. With every resource
disabled, which is the reset state, it gives the same reports in the same order and the same counters as the
base. Their timing may differ by one clk cycle per type 1 occasion, which the cell state spends clearing the
entry's CSI word.

Registers
~~~~~~~~~

The new registers take the start of the range that the base reserves. C is the carrier (0 to 3) and r the
resource (0 or 1).

.. list-table::
   :header-rows: 1
   :widths: 14 18 7 38 23

   * - Address
     - Name
     - Access
     - Bits
     - Reset value
   * - 0x400 + 0x10 C + 0x8 r
     - CSIRS_CFG_C_r
     - RW
     - [0] enable, [1] scrambling identity from the PCI, [12:8] CSI-RS configuration number
     - 0
   * - 0x404 + 0x10 C + 0x8 r
     - CSIRS_ID_C_r
     - RW
     - [8:0] scrambling identity
     - 0
   * - 0x440
     - CSI_COUNT
     - RO
     - [15:0] CSI updates applied to the cell table, wraps
     - 0 until the first snapshot
   * - 0x444
     - CSI_DROP
     - RO
     - [15:0] CSI updates discarded because their cell had been replaced, saturates
     - 0 until the first snapshot
   * - 0x448 to 0x7FC
     - reserved
     -
     - Reads 0, writes are ignored, no error at word addresses.
     -

- CAPS reads 0x143, with bit 8 (CSI-RSRP present) set, and REVISION reads 0x00000030 (RTL revision 3, metal
  revision 0) in release 1.3. Section Metal revision 1 lists the values of every revision.
- A resource is measured only when it is enabled and its configuration is one of 1, 2, 3, 6, 7, 8, 12, 13,
  14, 15, 16 and 17 (the configurations with elements in symbols 9 and 10). Other numbers are stored and read
  back as written.
- The resource registers reach the core with the next configuration transfer, like every other RW register, and
  a write never reloads an opening.
- CSIRS_CFG_C_r and CSIRS_ID_C_r may reach the core in different transfers. Software therefore writes the
  identity before it sets the enable bit, and clears the enable bit before it changes the identity or the
  configuration. Otherwise a decision that falls between the two transfers uses the fields as they stand, for
  example the new enable bit with the old identity.
- CSI_COUNT and CSI_DROP are snapshots like the other counters. They restart from 0 at a core reset and do not
  change at an APB reset alone. A write to either answers an error.
- JOB_LATE also counts a late CSI load. Such a load ends only the CSI measure of its candidate, whose occasions
  have already been reported, and sets IRQ_STATUS bit 3 like any late load.
- CONFIRM_COUNT counts the occasions the cell state takes, as in the base. CSI updates are not counted there.
- The final drop of release 1.1 (REVISION 0x10) has bits 0 to 4 alone, and metal revision 1 and release 1.3 add
  bit 5.
- CELL_SELECT index 32 + i selects the CSI word of entry i, whose format is in *drsd specification and plan*,
  section Final drop. CELL_VALID reads 0 for it, and the word is meaningful only while entry i is valid.

Reports
~~~~~~~

Types 4 and 5 use the base's report format. Each applied CSI update pushes one report per measured resource.

.. list-table::
   :header-rows: 1

   * - Bits
     - Type 4 and 5 field
   * - [63:61]
     - 4 for resource 0, 5 for resource 1
   * - [60:59]
     - carrier
   * - [58:50]
     - PCI of the occasion
   * - [49]
     - SSS subframe of the occasion (0 = subframe 0, 1 = subframe 5)
   * - [48:38]
     - offset of the occasion in samples from the opening of the DMTC window, mod 1920
   * - [37:14]
     - timestamp of the first sample of the occasion's PSS (Ts, mod 2^24)
   * - [13:0]
     - csi_rsrp of this occasion and resource

Order of reports within one carrier:

- Type 1 and 2 reports keep the base's order (candidate position, then reference, then hypothesis rank).
- The type 4 and 5 reports of one occasion leave after its type 1 or 2 report, and type 4 leaves ahead of type 5.
- Otherwise the order of type 4 and 5 reports against the other reports of the carrier is free.

Between carriers the order is free, as in the base.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A cell's entry is replaced before its CSI result
     - The replacing occasion clears the CSI word of the entry. The CSI update of the replaced cell is discarded,
       with no report and no write, and CSI_DROP counts it. The replacing cell gets its own CSI reports.
   * - Resource register written while a window is open
     - The core uses the new value for every candidate decided after the write reaches it, about 30 ns after
       the write. A candidate already decided keeps its decision, as *drsd specification and plan*, section
       Final drop, defines.
   * - Both resources of a carrier
     - Measured on the same symbols 9 and 10. Two resources with equal configuration and identity give equal
       values, each in its own report.
   * - `rst_n` alone with CSI measurements pending
     - They are lost with every other pending job. No type 4 or 5 report follows the reset, CSI_COUNT and
       CSI_DROP restart from 0.
   * - CTRL bit C cleared with CSI measurements of carrier C pending
     - Each of them ends without a report or a count once the write reaches the core, a measurement in progress
       included, and its candidate slot is freed, as every other candidate of the carrier. Measurements of the
       other carriers go on.
   * - `presetn` alone with CSI measurements pending
     - The defaults disable every carrier and every resource, so every pending CSI measurement ends as in the
       row above.
   * - CSI report and type 1 or 2 report of another cell
     - Free within the carrier, subject to the order above.
   * - Type 4 or 5 report into a full FIFO
     - Dropped and counted in RPT_DROP, as every report. The CSI word is updated all the same.

Metal revision 1
~~~~~~~~~~~~~~~~

Metal revision 1 (release 1.2) is a metal-only fix of the final drop. It adds an interrupt for discarded CSI
updates, so software that polled CSI_DROP can take `irq` instead. The base is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 18 7 38 25

   * - Address
     - Name
     - Access
     - Bits
     - Reset value
   * - 0x034
     - IRQ_STATUS
     - W1C
     - [5] CSI update discarded, beside bits 0 to 4
     - 0
   * - 0x038
     - IRQ_ENABLE
     - RW
     - [5] enable of IRQ_STATUS bit 5, beside bits 0 to 4
     - 0

IRQ_STATUS bit 5 is set when a new snapshot shows that CSI_DROP changed from the snapshot before. It follows
the rules of bits 0 to 3 (section Interrupt):

- The first snapshot after `presetn` only sets the reference and never sets bit 5.
- A core reset that returns a nonzero CSI_DROP to 0 sets bit 5. If CSI_DROP was already 0, it sets nothing.
- A write of 1 clears the bit, and a set in the same cycle wins.
- `irq` is 1 while bit 5 is set together with IRQ_ENABLE bit 5, as for the other bits.

Several discards between two snapshots set the bit once, and CSI_DROP gives their number. Once CSI_DROP stands
at 0xFFFF it no longer changes, so bit 5 is not set again until a core reset.

With IRQ_ENABLE bit 5 at 0, its reset value, every report, every counter and the timing of the reports are
those of metal revision 0. Only IRQ_STATUS bit 5 itself may then read 1. Note that software written for metal
revision 0 enables the new interrupt if it writes 1 to IRQ_ENABLE bit 5, which metal revision 0 ignores.

The revisions read these constants:

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - CAPS
     - REVISION
   * - base
     - 1.1, unchanged in 1.2
     - 0x043
     - 0x00000000
   * - final drop, metal revision 0
     - 1.1
     - 0x143
     - 0x00000010
   * - final drop, metal revision 1
     - 1.2
     - 0x143
     - 0x00000011
   * - base
     - 1.3
     - 0x043
     - 0x00000020
   * - final drop, with metal revision 1's change in its RTL
     - 1.3
     - 0x143
     - 0x00000030
