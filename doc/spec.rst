drsd specification and plan
===========================

drsd finds LTE-LAA discovery reference signal (DRS) occasions on up to four carriers and reports each
confirmed cell with its timing and RSRP. Each DRS occasion floats inside the carrier's DMTC window, because
listen-before-talk may delay it by whole subframes. The block correlates every sample position in the window
with the three PSS references, verifies each peak with the SSS and the port-0 CRS, and tracks up to 32 cells
per carrier. It is one flat block (top module and level `drsd`) in ASAP7, clocked at 1105.92 MHz, with 21 SRAM
macros and three correlator lanes. It was planned at about 50,000 placed cells, and the routed base holds 70,791
standard cells of 10,791 um2 (run R09, section Throughput and size). Two revisions share one outline and pin
order: the base, and the final drop, which adds CSI-RSRP.

The ports, the report word and the registers are defined in *drsd interface*. This note defines what the
block computes, how it is built, and how we verify it.

Data flow and units
-------------------

Each carrier delivers one 64-bit word per sample (four antennas, 8-bit I and Q) at 1.92 Msps, which is one
sample every 576 core cycles. The units, in data-flow order:

.. list-table::
   :header-rows: 1
   :widths: 18 22 42 18

   * - Unit
     - Module
     - Job
     - Memories
   * - History writer
     - `history_writer`
     - registers the carrier words and `rx_time`, keeps the sample counters and window bookkeeping, writes
       the last 1,024 samples of each carrier
     - 16 x fakeram_256x64
   * - History read
     - `history_read`
     - one read per cycle onto the 64-bit sample bus, with the 16:1 bank select
     -
   * - Scheduler
     - `pass_scheduler`
     - position sets, passes, skip-ahead, grants of the sample bus to the verifier
     -
   * - Correlator
     - `correlator`, `correlator_lane`
     - shared delay line, reference broadcast, `LANES` lanes, antenna combining, window energy, threshold
     -
   * - Peak picker
     - `peak_picker`
     - running maximum per carrier and reference, candidates
     -
   * - Verifier
     - `verifier`, `dft_engine`, `sss_detector`, `crs_detector`, `gold_sequence`
     - candidate slots, job list, 128-point DFT, SSS over 336 hypotheses, CRS on symbols 4 and 7
     - 1 x fakeram7_128x64
   * - Cell state
     - `cell_state`
     - matches occasions to 32 cells per carrier, accumulates RSRP, builds reports
     - 4 x fakeregfile_64x64
   * - Report port
     - `report_port`
     - 16-word report FIFO and the valid/ready output
     -
   * - DMTC timer
     - `dmtc_timer`
     - opens and closes each carrier's window from the timestamp
     -
   * - Registers
     - `apb_regs`
     - APB slave, configuration, status, counters, interrupt, both clock crossings
     -

SRAMs, clock gates and synchronizers sit behind wrappers (`ram_history`, `ram_dft`, `ram_cell_state`,
`clock_gate`, `sync_bit`, `reset_sync`). Every wrapper has a simulation model of our own in sim/, because the kit
ships none for fakeram7_128x64 and the wrong ports for the register file.

Throughput and size
-------------------

Four carriers at 1.92 Msps, each position correlated with three references, need
4 x 3 x 1.92 M = 23.04 M correlations/s. A pass computes `LANES` (L) positions of one carrier against one
reference and takes 128 + L - 1 cycles, so the array delivers L x 1105.92 M / (127 + L):

.. list-table::
   :header-rows: 1

   * - L
     - Correlations/s
     - Cycles per sample and carrier (3 passes per L samples)
     - Four carriers, of 576 cycles
   * - 3 (chosen)
     - 25.52 M
     - 130
     - 520
   * - 4
     - 33.77 M
     - 98.25
     - 393
   * - 5
     - 41.89 M
     - 79.2
     - 317
   * - 6
     - 49.89 M
     - 66.5
     - 266

L is the localparam LANES in `drsd_pkg` (3 to 6). We synthesized the complete RTL at the slow corner with LVT
and SLVT cells once for each of three lane counts, with nothing else changed:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
   * - 3
     - 60,624
     - 13,487
   * - 4
     - 64,908
     - 14,188
   * - 5
     - 68,160
     - 14,890

One lane costs about 3,800 cells. Every count lies above the planned 50,000 placed cells, so we set LANES = 3,
the smallest count that meets the throughput below and the nearest to the plan. The runs are recorded in *R01:
first synthesis and the lane count*.

At three lanes a pass takes 130 cycles and yields 3 correlations, which gives 25.52 M correlations/s against the
23.04 M/s needed. The workload run measured 25.46 correlations per microsecond on the RTL. One carrier needs
130 cycles per sample, so four carriers at line rate take 520 of every 576 cycles, and the passes leave about 56
cycles of each sample period on the sample bus to the verifier's loads.

The routed base measures as follows by unit (scripts/unit_size.py --unattributed-ok on the final netlist), in
release 1.0 (run R09) and in release 1.3 (the layout of the record run, commit 93fb8a0, byte for byte that of
record R19's trial 11). Without the option the script stops on the cells that timing repair rebuilt, since
their names carry no unit. Fill, taps, endcaps and the 21 macros (12,533 um2) are left out, and a combinational
cell that feeds registers of several units is counted with the unit that has most of them. In release 1.3 "top
level" holds the 367 clock gates that synthesis adds and the enable logic in front of them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Cells, 1.0
     - Area, 1.0 (um2)
     - Cells, 1.3
     - Area, 1.3 (um2)
   * - history
     - 4,248
     - 686.6
     - 3,966
     - 651.8
   * - correlator array
     - 13,771
     - 2,244.7
     - 12,752
     - 2,121.4
   * - peak picker
     - 1,914
     - 339.6
     - 723
     - 218.5
   * - verifier job list and scheduler
     - 8,603
     - 1,429.6
     - 4,951
     - 1,119.8
   * - verifier DFT engine
     - 3,396
     - 512.9
     - 2,545
     - 429.9
   * - verifier SSS detector
     - 8,199
     - 1,351.5
     - 7,282
     - 1,232.9
   * - verifier CRS detector
     - 5,470
     - 888.0
     - 4,334
     - 786.3
   * - verifier RAM wrapper
     - 162
     - 18.0
     - 162
     - 18.4
   * - verifier clock gate
     - 2
     - 0.4
     - 2
     - 0.4
   * - cell state
     - 2,349
     - 363.8
     - 1,947
     - 318.2
   * - report port
     - 4,101
     - 675.1
     - 1,929
     - 499.4
   * - APB registers and crossings
     - 5,295
     - 930.7
     - 5,178
     - 911.1
   * - DMTC timer
     - 1,225
     - 210.5
     - 1,158
     - 207.0
   * - pass scheduler
     - 2,111
     - 300.6
     - 2,052
     - 297.4
   * - reset synchronizers
     - 6
     - 1.7
     - 6
     - 1.6
   * - top level
     - -
     - -
     - 929
     - 168.1
   * - scan lockup latches
     - 2
     - 0.4
     - 2
     - 0.4
   * - spare cells
     - -
     - -
     - 768
     - 87.5
   * - clock tree
     - 805
     - 146.9
     - 936
     - 178.5
   * - hold and repair buffers
     - 8,832
     - 657.1
     - 4,765
     - 411.5
   * - unattributed (logic rebuilt by timing repair)
     - 300
     - 32.3
     - -
     - -
   * - total
     - 70,791
     - 10,790.5
     - 56,387
     - 9,660.2

The plan's 50,000 cells were an estimate made before the RTL. Synthesis gave about 61,000 cells. The cells the
estimate did not foresee are mostly in the verifier (job list, DFT, SSS with eight hypotheses per read and CRS,
about 25,700 cells together) and in the crossing buses of the registers, and synthesis keeps every register,
constant or equal ones included, so that the layout can be proved register by register against the RTL. The
layout then added about 9,900 cells, a seventh of the count but about 8% of the area: 4,821 hold buffers, 3,502
repair buffers, 459 port buffers beside the pins, 46 slew buffers, the clock tree and 300 cells of logic that
timing repair after placement rebuilt. In release 1.3 synthesis gives 49,740 cells for the base and 54,355 for
the final drop, since the enable multiplexers of the gated registers go, and the base's layout carries 1,750 hold
cells where release 1.1 and 1.2 carry 4,530 (record R19).

History
-------

Carrier C owns banks 4C to 4C+3. Sample i of carrier C goes to bank 4C + i[1:0], row i[9:2]. Carrier C keeps a
16-bit sample counter W_C (samples written since core reset, wrapping at 2^16) and a fill count
F_C = min(samples written since core reset, 1024). A sample's index i is the value of W_C before it is
written. The macro contents are not reset, and F_C says which samples are valid.

Each carrier has one buffered word. A write happens in a cycle in which its bank is not read, and a read
always wins. Consecutive reads visit a bank at most every second cycle in practice, and the next sample of a
carrier comes at least 8 cycles later, so the buffer is always flushed in time and no write is dropped.

A read request issued by the scheduler in cycle t returns its word on the sample bus in cycle t+3 (request
register, SRAM access with the 16:1 select, sample bus register). The macro gives its data one cycle after the
edge that captured `ce_in` and `addr_in`.

Window timing
-------------

Each carrier has OPEN, PERIOD and DURATION (24 bits each, in Ts = 1/30.72 MHz). `rx_time` wraps at 2^24 Ts,
which is 256 samples past a whole number of subframes, so no window or offset is taken from `rx_time` modulo a
period. Differences are wrap-safe::

    diff(a, b) = (a - b) mod 2^24, read as a signed 24-bit number

A carrier's timer is unarmed after core reset (need_open = 1, win_num = 0). An opening load (a write of
DMTC_OPEN_C that reaches the core, see Clocks and crossings) sets next_open := OPEN, armed := 1, need_open := 0.
No other configuration update reloads next_open. The window test below is made every cycle, but next_open
advances at most every second cycle. The timer registers next_open + PERIOD, and an advance waits one cycle for
that sum after an opening load, a configuration capture or the previous advance. An advance is made for an armed
carrier with diff(rx_time_q, next_open) >= 0 (rx_time_q is the registered `rx_time`):

- if diff < DURATION: cur_open := next_open, cur_valid := 1, next_open := next_open + PERIOD (mod 2^24),
  win_num := win_num + 1 (8 bits, wraps)
- otherwise the opening was missed: next_open := next_open + PERIOD, and no window opens

win_num counts every opening taken, whether the carrier is enabled or not.

A sample is in the window when, at its write::

    open_now[C]  = armed and 0 <= diff(rx_time_q, next_open) < DURATION
    window_in[C] = open_now[C] or (cur_valid and ((rx_time_q - cur_open) mod 2^24) < DURATION)  (unsigned)

window_in is combinational from rx_time_q. It is 1 from the first cycle in which the opening test passes, also
while the advance that takes the opening waits. The history writer samples it two cycles after the sample's
input register, when the timer has had one cycle to open a window at the sample's timestamp. `rx_time` must
therefore hold its value for two cycles after each valid.

On each written sample of carrier C the history writer compares window_in with its previous value prev_in[C]
(reset to 0). A rise records ws[C] := index of this sample, and is a window-start event. A fall records
we[C] := index of this sample, a window-end event.

A position p is placed by the timestamp t(p) of its first sample and the opening cur_open[C] of its window::

    offset(p) = floor(((t(p) - cur_open[C]) mod 2^24) / 16) mod 1920
    time(p)   = t(p)

Placement does not count samples from ws[C], because p - ws[C] can fall short of the time since the opening.
A window starts after its opening when the opening is loaded late, when the carrier is enabled inside the window
or when a shorter DURATION closes the window and a longer one opens it again, and samples of a disabled carrier
are not written. The window opening lies on a subframe boundary, so offset(p) is the sample offset within the
subframe.

The history writer keeps a timing anchor for each carrier, the index a[C] and timestamp ta[C] of one written
sample. It takes a new anchor at every window-start event and at the first sample written after samples of the
carrier were ignored (after a core reset, or while CTRL bit C was clear). Positions are 16-bit sample indices, so
the anchor also steps on when a sample is written 2^15 samples or more after it::

    a[C]  := a[C] + 2^14    (mod 2^16)
    ta[C] := ta[C] + 2^18   (mod 2^24)

Consecutive samples are 16 Ts apart, so the stepped anchor is the index and timestamp of a written sample as
well. The newest sample then lies less than 2^15 samples after the anchor, and every position still in the
history (1024 samples) at least 2^14 - 1024 samples after it. For such a position::

    t(p) = ta[C] + 16 * ((p - a[C]) mod 2^16)    (mod 2^24)

This is the timestamp of the position's own first sample in a window of any length that the registers allow.

The verifier computes t(p) and then offset(p) over 20 bits when the CRS7 job ends. A carrier's candidates end
while it is disabled (Candidate slots and jobs), so a candidate's position never lies before a gap of ignored
samples that its anchor follows, except a position found after the carrier is enabled again whose symbols span
the gap. Such a candidate correlates samples from both sides of the gap, and its offset and time are then not
those of any transmission.

Correlator
----------

A pass is (carrier C, reference r in {0, 1, 2}, start position n). It streams x[n] to x[n+126+L] (127 + L reads,
one per cycle) into a delay line of L stages, and lane k (k = 0 .. L-1) computes for each antenna a::

    C_a,k = sum_{j=0}^{127} x_a[n+k+j] * conj(p_r[j])
    re = x_re * p_re + x_im * p_im
    im = x_im * p_re - x_re * p_im

x is 8-bit signed I and Q. p_r is the 128-sample useful part of the PSS of N_ID_2 = r (3GPP TS 36.211,
section 6.11.1), placed on resource elements 5 to 66 of the central six resource blocks, transformed to time,
scaled so that the largest magnitude of any of its I and Q values is 7, rounded half up and clamped to 4-bit
signed. `pss_rom` holds it, generated by model/gen_tables.py. The accumulators are 20-bit signed (I and Q per
antenna, 8 per lane) and cannot overflow with these ranges. Each lane copies its accumulators to a drain register
at the end of the pass, so the next pass starts at once. The lanes and the delay line sit behind a clock gate that
stays open for 16 cycles after each pass read. The correlator's control flip-flops run on the free clock.

The metric of each lane (`>>>` is an arithmetic shift, rounding towards minus infinity)::

    Mfull  = sum_a ( (Cre_a >>> 4)^2 + (Cim_a >>> 4)^2 )
    metric = min(Mfull >> 8, 2^24 - 1)                          (24 bits unsigned)

The window energy is accumulated in every reference-0 pass over lane 0's window and kept per carrier for the
reference-1 and reference-2 passes of the same position set::

    E = sum_{j=0}^{127} sum_a ( x_re[n+j]^2 + x_im[n+j]^2 )     (25 bits unsigned)

A lane passes the threshold when::

    (metric << 4) > thr_pss * (E >> 8)        (28 bits against 12 x 17 = 29 bits, compared as 30-bit unsigned)

Schedule
--------

Each carrier has a position set starting at n_C. At a window-start event n_C := ws[C], and positions left over
from an earlier window are counted as skipped. A position set is ready when the carrier is enabled, a window has
started, n_C lies before we[C] or the window is still open, and W_C - n_C >= 127 + L. Its three passes
(r = 0, 1, 2) run back to back, then n_C := n_C + L. Ready carriers are served round robin. When n_C reaches or
passes we[C] after the window has ended, the carrier is done with that window and the peak picker gets a flush
for carrier C.

Running the three passes of a set back to back keeps the window energy of one carrier valid for all three
references. Three passes per L new samples correlate every position exactly once with each reference at any L.

At each position-set boundary the scheduler serves, in this order of priority:

1. a pending window start
2. a flush
3. a verifier load
4. a round-robin position set

Readiness, the round-robin choice, the skip amount and the load lateness are registered one cycle ahead of the
decision, so they use W_C and F_C one cycle old. A window start that comes before the last window of the carrier
was done counts the unfinished positions as skipped and flushes the old window first. A flush reaches the peak
picker LANES + 14 cycles after the last result of the set before it, so the two never meet.

Before the reference-0 pass of carrier C, the scheduler skips ahead when the backlog is too large to verify a
candidate found in it::

    if (W_C - n_C) - (127 + L) > 300:
        n_new = W_C - (127 + L)
        skip_count += n_new - n_C       (16 bits, saturating)
        n_C = n_new

Skip-ahead is applied as written even when n_new lies past we[C], so a carrier may correlate one position set
beyond the window end before it is done. corr_count (32 bits, wrapping) grows by L at the end of every pass, so
every position from ws[C] up to n_C is counted once, in corr_count as 3 L for each set of three passes or in
skip_count as one skipped position, as long as skip_count has not saturated. The
verifier's loads use the same sample bus and are granted only between position sets, never between the passes of
one set.

Skip-ahead limit
~~~~~~~~~~~~~~~~

A candidate at position p is handed on once position p + 128 has been correlated, when W_C is about p + 258
(p + 255 + L at most). The symbol-4 job of that candidate starts at s = p - 274 and must load while
W_C - s <= 1008, that is by W_C = p + 734. With a backlog of B samples the candidate is handed on at about
p + 258 + B, which leaves 476 - B samples for the verifier. We keep 176 samples for it (about 101,000 cycles at
line rate, room for seven candidates at the 14,000-cycle ceiling below and for ten at the RTL's 9,500), which
gives B <= 300.

Peak picker
-----------

There are 12 trackers, one per carrier and reference, each with held, maxval[23:0] and maxpos[15:0]. Each lane
result (C, r, q = n + k, metric, pass) goes to its tracker in increasing q::

    if held and ((q - maxpos) mod 2^16) >= 128:  emit candidate (C, r, maxpos); held := 0
    if pass and (not held or metric > maxval):   held := 1; maxval := metric; maxpos := q

A flush for carrier C makes every held tracker of C emit its candidate and clear. Ties keep the earlier position.
The 24-bit compare with its select is closed in one cycle by a log-depth comparator. At most one candidate per
cycle goes to the verifier (carrier, reference, position), and the verifier always accepts it.

Verifier
--------

Symbol timing
~~~~~~~~~~~~~

With the normal cyclic prefix at 1.92 Msps a symbol is 128 samples with a prefix of 10 (first symbol of a slot)
or 9 samples. The PSS is the last symbol of slot 0 or 10, so for a PSS whose useful part starts at p the SSS
starts at p - 137, CRS symbol 4 of the same slot at p - 274, and CRS symbol 7 (symbol 0 of the next slot) at
p + 138. All positions are taken mod 2^16.

Candidate slots and jobs
~~~~~~~~~~~~~~~~~~~~~~~~

The verifier has 48 candidate slots, four per carrier and reference. A new candidate takes the lowest free slot
of its group (slot index (3C + r) x 4 + i). If none is free it is dropped and cand_drop (16 bits, saturating)
counts it. cand_count counts accepted candidates. A candidate of a disabled carrier is not accepted and counts in
neither. A candidate that arrives in the cycle in which a slot of its
group is freed still sees that slot as taken.

Each candidate runs three jobs in order: SSS (s = p - 137), CRS4 (s = p - 274) and CRS7 (s = p + 138). A job is
ready when::

    (W_C - s) mod 2^16, read as a signed 16-bit number, >= 128

and a CRS4 job also needs one of the two CRS contexts, which hold the CRS partial sums until CRS7 and are freed
when the candidate finishes or is dropped. The distance is signed because the flush at the window end hands a
candidate on at W_C = p + 128 to p + 137, before its CRS7 symbol has begun. Among ready jobs the
verifier starts the one with the smallest::

    remaining = p + D - W_C     (signed 16 bits)
    D = 734 for the SSS and CRS4 jobs, D = 1146 for CRS7

and on a tie the lowest slot index. A candidate's jobs thus run earliest deadline first, and a CRS7 job that
waits for its last sample lets other candidates run. The choice scans the slots one per cycle in slot index order
through a short pipeline, so it takes about 51 cycles. Every slot of one scan is judged against the W_C of its
carrier as it stood at the scan's first read, so that a sample written during the scan cannot favour the slots
read after it. Co-timed candidates of one carrier therefore leave in slot order, which is reference order. A CRS4 job takes its CRS context at the clear pulse that
follows its transform.

A load requests the sample bus with the carrier and s. The scheduler grants it at the next position-set
boundary and checks there that the samples are still in the history. The load is late when
(W_C - s) mod 2^16 > 1008 or W_C - s > F_C. The limit 1008 is 1024 less the 16 samples that can arrive during
the 128-cycle load at the minimum spacing of 8 cycles. A late load moves no samples, the verifier drops the whole
candidate, and job_late (16 bits, saturating) counts it. Otherwise x[s] to x[s+127] follow on the sample bus, one
per cycle.

A disabled carrier takes no samples, so its W_C stands still and its jobs would never become ready or late. They
would keep the CRS contexts from every other carrier, and once the carrier is enabled again they would load
samples from after the gap. While CTRL bit C is clear, from the configuration capture that clears it, carrier C
therefore keeps no waiting candidate:

- Before the next job choice every waiting candidate of carrier C is finished without a report and frees its
  slot and any CRS context it holds.
- A job of carrier C in progress completes its transform but hands on nothing and reports nothing, and its
  candidate is then finished in the same way.

An APB reset alone sends the defaults, which disable every carrier, so its capture ends every candidate.

After SSS, a candidate with no passing hypothesis is finished without a report. Otherwise up to two kept
hypotheses go through CRS4 and CRS7. After CRS7 each kept hypothesis whose CRS test passes is a confirmed
occasion, the first-ranked one first. confirm_count counts it when the cell state takes it (occ_valid and
occ_ready both 1).

DFT
~~~

The DFT works in place in the 128 x 64 macro, one word per sample in the carrier sample format.

- The load writes x[s+n] to address bitrev7(n).
- Stages st = 0 .. 6 have span h = 2^st. Each butterfly pair is (a_addr, b_addr = a_addr + h) with
  a_addr mod 2h < h and j = a_addr mod h, and uses twiddle index m = j x (64 / h).
- For each antenna and component::

      t_re = (b_re * Wre - b_im * Wim) >>> 7
      t_im = (b_re * Wim + b_im * Wre) >>> 7
      a'   = sat8((a + t) >>> S[st])
      b'   = sat8((a - t) >>> S[st])
      S    = {1, 0, 1, 0, 1, 0, 1}   for st = 0 .. 6

  sat8 clamps to [-128, 127].
- `twiddle_rom` holds, for m = 0 .. 63 as 9-bit signed numbers::

      Wre[m] = floor( 128 * cos(2 pi m / 128) + 0.5)
      Wim[m] = floor(-128 * sin(2 pi m / 128) + 0.5)

- After the last stage address k holds Y[k] in natural order. Bin k is frequency f = k for k < 64 and k - 128
  otherwise. Resource element kre (0 .. 71, central six resource blocks) is f = kre - 36 + (1 if kre >= 36),
  at address f mod 128.

SSS detector
~~~~~~~~~~~~

SSS element n (0 .. 61) sits at kre = n + 5. The detector is differential, so that a cell delayed inside the
cyclic prefix, whose delay is a phase ramp over the bins, keeps its metric::

    Z(n)  = sum_a Y_a[n] * conj(Y_a[n+1]),  n = 0 .. 60              (19 bits signed per component)
    Zre   = sum_a (Yre_n * Yre_n1 + Yim_n * Yim_n1)
    Zim   = sum_a (Yim_n * Yre_n1 - Yre_n * Yim_n1)
    Es    = sum_{n=0}^{61} sum_a (Yre^2 + Yim^2)                     (unsigned)

There are 336 hypotheses h = 2 N_ID_1 + b (N_ID_1 = 0 .. 167, b = 0 for subframe 0 and 1 for subframe 5).
d_h(n) is the SSS of 3GPP TS 36.211, section 6.11.2.1 for (N_ID_1, N_ID_2 = r, subframe) as +1 and -1, with m0 and
m1 from `sss_index_rom` (the formula of table 6.11.2.1-1). Then::

    c_h(n) = d_h(n) * d_h(n+1),  n = 0 .. 60
    S_h    = sum_{n=0}^{60} c_h(n) * Z(n)            (complex)
    M_h    = |S_h.re| + |S_h.im|
    pass_h = (M_h << 8) > thr_sss * Es

The detector writes Z(n) back into the macro over the Y of element n, which it no longer needs. The CRS detector
never writes the macro.

Hypotheses rank by higher M_h first and, for equal M_h, lower h first. The top two that pass are kept, so two
cells with the same N_ID_2 within one cyclic prefix, which share a PSS peak, are both found. Cells with the same
N_ID_2 whose PSS lie more than one cyclic prefix but less than 128 samples apart in one subframe are resolved only
in windows where LBT puts their occasions in different subframes.

The SSS test separates hypotheses only weakly. The differential sequences c_h cross-correlate up to 31 of 61, so a
false hypothesis reaches about half the metric of the true one. The SSS threshold therefore thins the
hypotheses, and the CRS test does the real rejection.

CRS detector
~~~~~~~~~~~~

For a kept hypothesis PCI = 3 N_ID_1 + N_ID_2, subframe sf = 0 or 5 and slot ns = 2 sf. The port-0 CRS
(3GPP TS 36.211, section 6.10.1) is taken in symbol 4 (l = 4 in slot ns, v = 3) and symbol 7 (l = 0 in slot
ns + 1, v = 0), with v_shift = PCI mod 6 and elements m = 0 .. 11 at kre_m = 6m + ((v + v_shift) mod 6).

The sequence c(i) is the pseudo-random sequence of 3GPP TS 36.211, section 7.2 (Nc = 1600, x1 starting at 1
followed by zeros, x2 starting at c_init), with ns_l the slot of the symbol (ns for symbol 4, ns + 1 for
symbol 7)::

    c_init = 2^10 * (7 (ns_l + 1) + l + 1) * (2 PCI + 1) + 2 PCI + 1
    q(m)   = (1 - 2 c(208 + 2m)) + j (1 - 2 c(209 + 2m))     (unnormalized QPSK, m' = m + 104)

The test is differential over neighbouring elements, for the same reason as the SSS::

    D_a(m)   = Y_a[kre_m] * conj(q(m))
    Dre      = Yre * qre + Yim * qim
    Dim      = Yim * qre - Yre * qim
    Qsym(m)  = sum_a D_a(m) * conj(D_a(m+1)),  m = 0 .. 10
    R        = sum of Qsym(m) over both symbols and m            (complex)
    Ec       = sum over both symbols, m = 0 .. 11 and a of (Dre^2 + Dim^2)
    Mc       = |R.re| + |R.im|
    pass     = (Mc << 8) > thr_crs * Ec
    rsrp     = min(Mc >> 6, 16383)                                (14 bits)

Both kept hypotheses are tested on the same two transforms.

A confirmed occasion goes to the cell state with carrier, PCI, sf, offset(p), time(p) and rsrp, using the timing
anchor and the opening of carrier C as they stand when the CRS7 job finishes. The CRS7 load is granted by W_C = p + 1146 at the latest,
and its load, transform and test take about 2,400 cycles more. The carrier's next window must not open before
then, or the occasion takes its offset and time from the new window. Every DMTC period of 40 ms or more leaves a
wide margin.

Thresholds
~~~~~~~~~~

The reset values of the thresholds (PSS 120, SSS 77, CRS 77) are placeholders, and software writes its own. The
bench cases use two sets, which we recommend as starting points:

.. list-table::
   :header-rows: 1

   * - Scene
     - thr_pss
     - thr_sss
     - thr_crs
   * - Single cells, clean channels
     - 48
     - 150
     - 150
   * - Sites of several cells
     - 32
     - 48
     - 140

The overload case lowers thr_pss to 16 and thr_sss to 32 on purpose, to raise more candidates than the verifier
can serve.

Verifier cycle budget
~~~~~~~~~~~~~~~~~~~~~

A three-sector site seen on all four carriers hands on 12 candidates together, at about p + 258. CRS symbol 4
(from p - 274) is overwritten when sample p + 750 is written, 492 samples or 283,000 cycles later at line rate.
We want such a cluster finished within 60% of that time (170,000 cycles), which sets a ceiling of 14,000 cycles
a candidate. The RTL takes the following, about 9,500 cycles a candidate in all:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Basis
   * - Three loads
     - 384
     - 128 samples each
   * - Three transforms
     - 5,544
     - 1,848 each, 7 stages x 66 slots x 4 cycles of the single-port macro
   * - SSS search
     - 2,835
     - Z from the bin reads, then 336 hypotheses at eight per Z read
   * - CRS symbol 4
     - 353
     - two kept hypotheses
   * - CRS symbol 7
     - 377
     - two kept hypotheses

Each of the three job choices adds a scan of about 51 cycles, and each load may wait up to one position set
(3 x 130 cycles) for its grant. A candidate thus takes at most about 10,800 cycles, within the ceiling.

Cell state
----------

Each carrier has one two-port 64 x 64 register file. Words 0 to 31 hold the cell entries and words 32 to 63 are
reserved for the final drop (never written in the base). The entry valid bits are 32 flip-flops per carrier,
cleared by core reset, so a reset clears the table at once. The entry word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - PCI
   * - [19:9]
     - offset (samples from the window opening, mod 1920)
   * - [20]
     - SSS subframe of the last occasion (0 = subframe 0, 1 = subframe 5)
   * - [28:21]
     - occasion count (8 bits, saturating)
   * - [36:29]
     - window number in which the cell was last seen
   * - [63:37]
     - RSRP accumulator (27 bits, saturating sum of occasion rsrp)

Occasions are handled one at a time. The unit reads entries 0 to 31 one per cycle and then:

- An entry matches when it is valid, its PCI is equal and the cyclic distance
  min(\|off - e.off\|, 1920 - \|off - e.off\|) is at most jitter_tol. The lowest matching index is updated:
  off, sf, count := sat(count + 1), last_seen := win_num[C], acc := sat(acc + rsrp). The report has type 2.
- With no match, the lowest invalid entry is written. If every entry is valid, the entry with the largest
  age = (win_num[C] - last_seen) mod 256 is replaced, ties to the lowest index. The new entry holds PCI, off, sf,
  count = 1, last_seen = win_num[C], acc = rsrp, and its valid bit is set. The report has type 1.

win_num[C] is the timer's window counter of carrier C when the occasion is handled. Replacing the entry unseen
longest lets dead cells leave the table. A new cell replaces a cell seen in the current window only when every
entry was seen in that window, since such an entry has age 0. Two new live cells of one window therefore never
evict each other as long as at least one entry is unseen in this window when the second one arrives. Once every
entry has been seen in the window, a new cell takes the lowest-indexed entry, which may hold the other new cell.

When idle, the unit reads the word selected by CELL_SELECT and hands it with its valid bit (0 for index 32 and
up) to the status snapshot, so a register read never sees a half-updated entry.

Reports
-------

The cell state builds one 64-bit report per confirmed occasion and pushes it into the 16-word FIFO of the report
port. A push into a full FIFO drops the new word and counts it. `rpt_ready` acts in the same cycle on the output
register's load enable and the FIFO read, because a registered ready would repeat one word and lose the next
under a stall. The format, the handshake and the drop rule are in *drsd interface*, sections Report port and
Reports.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
     - Mapping
   * - fakeram_256x64
     - 16
     - 16.72 x 42.0
     - sample history, 1,024 samples per carrier
     - carrier C on banks 4C to 4C+3, bank i[1:0], row i[9:2]
   * - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - DFT working memory, single port
     - load to bitrev7(n), result Y[k] at address k
   * - fakeregfile_64x64
     - 4
     - 8.36 x 28.0
     - cell state, one per carrier
     - entries in words 0 to 31, words 32 to 63 reserved for CSI-RSRP

The macros total 12,533 um2. None is reset. Our simulation models return the old word on the read port in a write
cycle and hold their output while `ce_in` is low.

Each history bank and each port of a register file has a clock gate of its own, enabled by the bank's chip enable
or the port's enable, so a macro is clocked only in the cycles that access it. The macros' Liberty charges
clock-pin energy on every edge, accessed or not. Without the gates the sign-off power report of the first full
flow gave 3.1 mW per history bank and 6.1 mW per register file from that energy alone, and that current caused
most of the static IR drop. The DFT macro runs on the verifier's gated clock. In `test_mode` every one of these
gates is on.

Clocks, crossings and resets
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - `clk`
     - 904.22 ps (1105.92 MHz, 36 x 30.72 MHz)
     - everything but the APB side of `apb_regs`
   * - `pclk`
     - 10 ns, asynchronous to `clk` in functional mode. In shift mode both clocks come from one tester clock at
       100 MHz, in phase at the pins within 3 ns.
     - APB side of `apb_regs` and `irq`

Configuration crosses from pclk to clk as a held bus `cfg_bus`, qualified by a toggle `cfg_req`. The bus is not
reset and is loaded only when no transfer is in flight. The core syncs `cfg_req` through `sync_bit`, and when the
synced value differs from its `cfg_ack` register it captures `cfg_bus` and sets `cfg_ack` to it. `cfg_ack` goes
back through `sync_bit`, and a transfer is in flight while `cfg_req` differs from the synced ack. The pclk side
sends (loads the bus and toggles `cfg_req`) when no transfer is in flight and any of these holds:

- a configuration register was written since the last send
- the latest status snapshot says the core is not configured
- it is the first send after the APB reset, which carries the defaults and is flagged by cfg_defaults = 1

The bus holds the enables, the three thresholds, the jitter tolerance, CELL_SELECT, each carrier's open, period
and duration, open_seq[3:0] and cfg_defaults. Bit C of open_seq toggles once per send that carries at least one
new write of DMTC_OPEN_C, not once per write. Two writes between sends thus load one opening, the last value
written. On a capture the core applies every field and sets core_configured. It loads carrier C's opening only if
it has captured a bus since its reset (core_seq_valid), cfg_defaults = 0, and open_seq[C] differs from its stored
copy. It stores open_seq on every capture. A capture with cfg_defaults = 1 unarms every carrier (open_clear). The
jitter tolerance is used live by the cell state, from the cycle it is captured.

Status crosses back the same way, as a held bus `status_bus` (not reset) with the counters, the STATUS bits and
the cell snapshot, a toggle `status_req`, and `status_ack` back. The core sends the next snapshot when the ack has
come back, so a snapshot is about 30 ns old and always less than 100 ns.

A core reset forces `status_req` to 0 while an earlier request edge may still be in either synchronizer. The core
therefore sends nothing for 48 clk cycles after its reset ends (43 ns), which covers such an edge's way round the
loop: four `pclk` edges to the APB side's acknowledge and three clk edges back, about 34 ns at 100 MHz. The loop
then holds one toggle again, whatever the reset's length and phase. The APB side may take one or two snapshots of
the held bus from before the reset in that time.

`cfg_ack` and `status_ack` are not reset. Capture is suppressed while the receiving side is in reset, and the ack
follows the synced request there as well, so a request that arrives in reset is dropped and a short reset can't
fake an acknowledge edge.

The core also captures no configuration for 48 clk cycles after its reset ends (43 ns), and `cfg_ack` follows the
synced request in that time too. This hold-off covers a power-up, where both resets start from any state. Until
the APB side's reset takes effect, up to three pclk edges (30 ns) after `presetn` falls, `cfg_req` and the bus may
hold a power-up value or a send of the unreset APB side, and the reset itself may toggle `cfg_req`. With both
resets falling together the core's reset ends at least 9 ns after the fall, so capture starts 52 ns after it at
the earliest, behind the APB reset's 30 ns and the request's three synchronizing clk edges. A send that falls in
the hold-off is dropped like one in reset, and the next snapshot, with core_configured = 0, brings the resend.

Every bus path of both crossings is bounded by `set_max_delay 0.9` ns, one core period. The bus is stable at least
two destination cycles before the synced toggle is seen, so this bound keeps every bit ahead of its qualifier. The
synchronizers' first stages only ever see toggles.

Resets
~~~~~~

`rst_n` resets the clk domain and `presetn` the pclk domain. Each passes a two-stage synchronizer in its own
clock (`reset_sync`, built from `sync_bit`), for assertion as well as release, so no flip-flop sees a reset edge
inside its setup window. The results are `core_rst_n` and `apb_rst_n`. Every flip-flop has a synchronous reset or
none, because ASAP7 has no scan flip-flop with an asynchronous reset. In `test_mode` the synchronizer is bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Basis
   * - `rst_n`
     - 8 clk cycles
     - 2 synchronizer stages, 1 cycle to apply, margin
   * - `presetn`
     - 4 pclk cycles
     - 2 synchronizer stages, 1 cycle to apply, margin

Both minimum lengths also hold when the resets fall together from any state, as at power-up, because of the
configuration hold-off (Clocks and crossings). `presetn` must then fall no later than `rst_n` rises. The crossings
then carry nothing from before the resets, and the core comes up with every carrier disabled and unarmed, no
window open and win_num = 0.

A core reset alone clears the history fill counts, the scheduler, the correlator, the peak picker, the verifier,
the cell table valid bits, the report FIFO with the word in its output register, and the core's counters. Every
carrier is disabled and unarmed (need_open = 1, win_num = 0), core_configured = 0 and core_seq_valid = 0. The next
snapshot tells the pclk side, which resends the programmed configuration about 100 ns later, after an odd or an
even number of earlier writes alike. That capture enables the carriers but loads no opening, so each carrier stays
unarmed until software writes a fresh DMTC_OPEN_C. A stored opening may no longer lie on the window grid after a
timestamp wrap, which is why none is reloaded.

An APB reset alone returns the registers to their reset values and sends one update with the defaults
(cfg_defaults = 1). The core then has every carrier disabled and unarmed, and keeps its history, cell table,
counters and queued reports.

The held buses are never reset, and a transfer in flight completes on its old contents, so each reset alone has
this one outcome. The port-level view is in *drsd interface*, section Resets.

Modes and scan
--------------

There are two modes: `func`, and `shift` (scan shift at 100 MHz on both clocks, `scan_en` = 1,
`test_mode` = 1). `test_mode` forces the RTL's clock gates on through the gate cell's SE pin and bypasses the
reset synchronizers. The clock gates that synthesis adds (section Power) have `scan_en` on their SE pin, so they
are open in shift and follow their own enables in capture. The flow's own constraints leave the gate enables free
in shift, so that the flow times and repairs hold behind the gates. Sign-off holds them by case analysis.

The RTL has the scan ports and ties `scan_out` to 0. After the floorplan the flow swaps every flip-flop for the
scan flip-flop of the same drive (SDFH). After the first global placement it stitches the chains by location, so
that placement sees their wires, and once the clock tree stands it stitches them again leaf by leaf. The chains
as built:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - As built
   * - Chains
     - 16, chain i from `scan_in[i]` to `scan_out[i]`, each output behind a buffer of its own
   * - Flip-flops
     - 13,916 in the base (869 or 870 per chain) and 15,068 in the final drop (941 or 942); the rule is lengths
       within 10% of each other
   * - Order
     - the flip-flops of one clock leaf (the net at their clock pins) follow each other, west to east or east to
       west; the leaves are visited in a serpentine through bands 17.28 um high by their centres, and the pclk
       flip-flops are inserted as one run where they add the least wire. A shift link then crosses between
       leaves, where skew needs a hold cell, once a leaf (record R19).
   * - Clocks
     - one clock per segment, with a lockup latch (DLLx1, clocked by the launching flip-flop's clock) at each of
       the two places where the chain passes between clk and pclk
   * - Synchronizers
     - each first stage is followed directly by its own second stage, so no chain ends on a first stage and no
       port is driven by a flip-flop that may be metastable in functional mode
   * - Polarity
     - SDFH has only an inverted output, so every flip-flop of a chain inverts the shifted bit
   * - `scan_en`, `test_mode`
     - buffered by the flow's design repair

RTL freeze
----------

The RTL is frozen at commit 2144ef6, the commit that gives each SRAM its own clock gate. From here on an RTL
change needs a reason from a report, a review finding or a failing test, and its commit names that reason. One
such change followed (commit fd9d9d4, the cell-table snapshot read once in sixteen idle cycles, from the power
report). The final drop changes the RTL only through its patch set in eco/. The outline and the pin places are
fixed in the outline-and-pin DEF (section Outline) and stay for the final drop.

A second change after the freeze adds the REVISION register and CAPS bit 8 (*drsd design review findings*,
R4-1). Before it the base and the final drop read the same ID and CAPS, and neither software nor a metal-only fix
could tell them apart. The fields come from these sources:

- CAPS[8] (CSI-RSRP present) and REVISION[7:4] (RTL revision) are localparams of apb_regs. CAPS[8] is 0 in the
  base and 1 in the final drop. The RTL revision is 2 in the base and 3 in the final drop of release 1.3 (0 and 1
  in releases 1.1 and 1.2).
- Each bit of REVISION[3:0] (metal revision) comes from its own metal_tie instance, `u_metal_bit0` to
  `u_metal_bit3` in apb_regs, and its net reaches the read mux from a tie cell (section Revision ties). The
  localparam METAL_REVISION names the cell that each bit uses, 0 in both revisions of releases 1.1 and 1.3 and 1
  in the final drop's metal revision 1 of release 1.2 (section Metal revision 1).

Power
-----

Power is judged on the workload runs at SS (test=workload for the base, test=csi_workload for the final drop).
The limits add 0.4 mW for each history macro and 2 mW for each other macro to the macros' Liberty views, 16.4 mW
in all, which no layout change moves. Release 1.2 burned 40.6 mW (base) and 41.2 mW (final drop, metal revision
1). Of the base's 24.2 mW beside that adder, flip-flops took 10.9 mW and the clock tree 4.5 mW (record *R18:
power and hold cells of release 1.2*): a flip-flop whose clock runs every cycle burns 1.17 uW at SS, moved or
not, and about 9,600 of them ran every cycle although most load once a sample period (576 cycles).

Release 1.3 gates them without an RTL change. Synthesis turns every load enable that 4 or more register bits share
into an ICGx2 clock gate ahead of at most 24 of them, in place of the multiplexer ahead of each D. The gate's
test enable is `scan_en`, so it is open in shift, follows its enable in capture, and the equivalence proof in
functional mode holds as before. The tree builder balances the gated branches with the rest, and puts a buffer
behind most gates. The RTL's own gates (history banks, register-file ports, correlator, verifier) stay. The
gates remove the enable multiplexers, so the standard-cell area falls by about a tenth and utilization with it
(section Outline).

The power figures of the release are in section Verification status.

Physical plan
-------------

Outline
~~~~~~~

The core fills the die, 237.6 x 157.68 um (37,465 um2). It is sized so that the final drop's standard cells fill
48% of the core less the macros and the keep-out, at a width-to-height ratio of 1.5:1. We define utilization
that way throughout: standard-cell area without fill, taps and endcaps, over the core less the macros and the
keep-out (scripts/check_floorplan.py). The area comes from a placement of the final drop's RTL in the earlier
outline and the base's routed-to-placed ratio in the same flow (run *R07: outline check with the final drop's
RTL*):

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Placed standard cells of the final drop (66,086 cells after synthesis)
     - 11,101
   * - Routed final drop, placed x 1.040 (the base's routed-to-placed ratio)
     - 11,546
   * - Free core at 48%
     - 24,054
   * - Macros (16 x 702.2, 361.2, 4 x 234.1)
     - 12,533
   * - Keep-out
     - 900
   * - Core
     - 37,488
   * - Outline at 1.5:1 on the row and site grid
     - 237.6 x 157.68 = 37,465

The height is a multiple of 2.16 um and the width of 0.432 um, where rows, sites and the M4 and M5 pin tracks line
up. The earlier outline of 240.192 x 159.84 um came from the placed base with 10% for the tree and repair and 8%
for the drop; the final drop would have filled only 46.3% of it. In the new outline the routed base measures
44.9% and the final drop's estimate is 48.5%. The outline, rows, tracks and pins of both revisions stand in the
outline-and-pin DEF, flow/drsd_outline.def, which make outline-def writes from this derivation; the floorplan of
each revision reads it and places no pin itself.

Macro placement
~~~~~~~~~~~~~~~

- Eight history macros stand along the south edge (carriers 0 and 1) and eight along the north edge (carriers 2
  and 3), flush with the core edge, west to east in bank order. Their pins are on one 42 um side (M4). Each row is
  four face-to-face pairs (MY then R0) at a pitch of 42.5 um, so that the pin sides of a pair share a channel of
  9.06 um, and the pairs abut back to back. A row ends 170 um from the west edge.
- Each channel holds its pair's write registers, first read-select stage and SRAM hold buffers. Soft blockages
  3 um deep at the channel mouths keep other logic out.
- The band between the rows (75.84 um high) runs west to east in data-flow order: carrier input registers and
  history writer, last read-select stage and sample bus register, delay line and lanes, peak picker, verifier and
  cell state, report FIFO.
- The four register files stand in two columns flush with the south and east edges, the west column MY and the
  east column R0, so that every pin edge faces one 9 um channel. The DFT macro tops the west column and faces the
  same channel. The verifier and cell-state logic lie around this cluster.
- The keep-out is the 30 x 30 um square at the north-east corner, for the chip's process and temperature
  monitor. It holds no cell, wire or via on any layer (a placement blockage and obstructions on M1 to M9).

Pins
~~~~

- West edge (M4), between the history rows: carrier ports in carrier order from south to north, each carrier's
  group contiguous, with `rx_time`, `clk` and `rst_n` in the middle.
- East edge (M4), between the cluster and the keep-out: result port, APB, `pclk`, `presetn` and `irq`.
- South edge (M5), between the south history row and the DFT macro: `scan_en`, `test_mode`, `scan_in` and
  `scan_out`.
- Every port that switches has a buffer of its own beside its pin, so that the chip sees one known cell at each
  pin whatever repair does behind it.
- The pin order is designed once for both revisions and stands in the outline-and-pin DEF, which both
  floorplans read.

Power grid
~~~~~~~~~~

The block's supply pins (VDD, VSS) are its M9 straps. There are no supply straps on M3 to M7.

- M1 and M2 followpin rails under the rows.
- M9 straps 1.2 um wide at a pitch of 5.4 um over the whole block, so that both nets cross every macro.
- Single-column via stacks from the rails to M9, each taking a track or two of M3 to M7.
- M8 straps 0.4 um wide, each centred on a rail of its own net, every eighth row for each net over the rows and
  on the rails beside the supply pins over the register files. They are drawn by script after the grid
  generator, because the generator's own M8 straps block the stacks of the other net's rails.
- M8 straps and via stacks join the macros' M4 supply pins to the M9 straps.
- Under the keep-out the M9 straps run on to 0.15 um short of its south edge, and every rail of their net below
  that end has a stack to them. The grid generator ends them 1 um short, which left the three top rails there
  (VSS at 126.90 and 127.44 um, VDD at 127.17 um) fed along the M1 and M2 rails alone from west of the keep-out
  (run *R13: supply to the rows under the keep-out*).

The kit gives M8 and M9 no resistance, so the flow sets the extraction rules' values for them. The static IR
check feeds each rail from bumps on the chip's 50 um grid, VSS offset by half a pitch, each bump feeding the
straps of its net under its 16 um pad. Static IR drop is to stay within 3% of each rail at SS (0.63 V, 100 C),
with 0.4 mW per history macro and 2 mW per other macro on top of the macros' Liberty. Across the east cluster,
from its west edge to the block's east edge, every VSS rail carries an M8 strap unless a VDD line crosses it,
because the cluster's VSS current flows 20 to 35 um west to the nearest VSS bumps while VDD bumps stand above it
(run *R08: VSS drop in the east cluster*: VDD 2.13%, VSS 2.12%).

Clock tree
~~~~~~~~~~

- The tree uses LVT buffers only (BUFx4, BUFx6f, BUFx8 and BUFx12 at the root), with a skew bound of 25 ps.
  It is estimated with M5's wire values, since it is routed on M4 to M7 and the kit's average clock wire is
  two and a half times more resistive.
- Each history bank and register-file port sits behind its own clock gate, which joins the register tree as a
  leaf. The DFT macro, on the verifier's gated clock, has a buffer of its own beside its pin, fed in parallel
  with the nearest leaf buffer, so that it is clocked with that leaf's flip-flops and its pin stays off their
  net.
- Six buffers at the `pclk` root bring the APB tree's mean insertion delay up to the core tree's. In shift mode
  both clocks run at 10 ns and the crossings between them are timed as one domain with hold.
- Nets between tree cells get double spacing. The width stays single, because the kit allows no double width on
  M4 to M7.
- The constraints are read again once the tree stands, because the port budgets count from the registers' mean
  clock arrival. Setup is then repaired at SS and hold at FF with an 8 ps margin, using the kit's two largest
  delay cells (HB3 and HB4) and buffers for hold only. The margin is set from record R18, where the flow's FF hold
  on the endpoints with hold cells lay at most 5 ps above the sign-off's, and 3 ps are asked. The repair on
  global routes and the routed ECO keep the same margin (10 ps at macro inputs in the ECO).

At sign-off of the first full flow, before the SRAM clock gates, the clock skew was 15 ps and the clock slew
23.6 ps at TT (limit 60 ps). The mean arrival at SS was 250.5 ps for `clk` and 258.4 ps for `pclk`, and every
port register of `clk` lay within 5.1 ps of its mean.

Routing
~~~~~~~

- Signals use M2 to M7 (M1 only inside cells) and clocks M4 to M7. The global router holds back a fifth of each
  layer's tracks for pin and via access, and a tenth on M6, the one layer that crosses the macros east to west
  between their supply stacks.
- Timing is repaired on the global routes, setup at SS and hold at FF, with slew repair after hold repair.
- Only plain fillers go in after routing, because decap cells placed then can break spacing to the wires.
- The GDS merges the routed layout with the kit's cell layouts. The three SRAM types have no layout in the kit
  and stay empty cells.

The first full flow had no global-route overflow and no router violation.

Hand-off
~~~~~~~~

`make handoff` writes the abstract (LEF), a Liberty view for each of the slow and fast corners, the routed
netlist, the SPEF, the SDC and the GDS. Each Liberty view is written in a session of its own corner, from
constraints without `set_driving_cell`, so that the chip's own drivers don't count twice. The list is in *drsd
integration notes*, section Hand-off views.

Cells
~~~~~

Flip-flops and the clock tree are LVT. SLVT is used on at most 28% of cells.

Revision ties
~~~~~~~~~~~~~

Each metal revision bit has a pair of kit tie cells, TIEHIx1 (`u_high`) and TIELOx1 (`u_low`), under
`u_apb_regs.u_metal_bitN`. The bit's net runs from one cell's output to the read mux, and the other cell's output
is left open. Both cells must survive synthesis and layout, and neither may be merged with another tie cell or
folded into the mux as a constant. In the base and in the final drop's metal revision 0 every bit is drawn on its
TIELO cell. Metal revision 1 draws bit 0 on its TIEHI cell.

A metal revision change moves the bit's net from the output pin of one cell of the pair to that of the other.
The output pins are on M1, so the change touches M1, V1 and M2 at the pair and the layers of the net's route
near it, and no base layer. The pair must therefore stand side by side in one row. METAL_REVISION in the RTL is
changed to match, so that the equivalence proof of the changed netlist still holds.

The layout places each pair side by side in one row at the mean place of its bit's loads, FIRM and under
dont_touch with its nets, so that repair neither moves, resizes, merges nor splits it. Without dont_touch, the
placement's repair removed two of the TIELO cells and moved their loads to a third. Synthesis keeps the open
cell only because the RTL marks the instances dont_touch. The flow accepts none or all eight cells.

Spare cells
~~~~~~~~~~~

Both revisions carry the same spare cells, so that a logic fix after tape-out can be made in the metal layers
alone. A fix in this design is mostly control logic: a count, a compare against a register field, a changed
condition, or one more register bit. Every register here has a synchronous reset, so a spare register is a plain
flip-flop with its reset and enable built from gates in front of D. The next all-layer revision plans this group:

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Cell
     - Count
     - Use in a fix
   * - DFFHQNx1
     - 2
     - state bits; an inverter gives Q from QN
   * - XNOR2x2
     - 1
     - one bit of a compare, toggle of a counter bit
   * - NAND2x1
     - 3
     - carry, reset term, reduction of a compare, and with inverters a NOR
   * - OAI22x1
     - 2
     - load-or-hold select with reset
   * - AOI21x1, OAI21x1
     - 1 each
     - and-or terms
   * - INVx1
     - 3
     - polarity
   * - BUFx2
     - 1
     - a long net, or a few picoseconds of hold
   * - TIELOx1
     - 2
     - one per row of the group, tying every input of its row, clock pins included

These are LVT cells that the synthesized netlist already uses, at the sizes it uses. XNOR2x2 stands in for the x1
size, which synthesis uses only in SLVT. No fractional drive (xp) is taken, as for the rest of the logic.

The mix follows the first metal fix (*R16: record and release of 1.2, metal revision 1 of the final drop*,
section Spares used). In the 22 groups that it used, it took every NAND2 of 19 groups, every INV of 17 and the
one OAI22 of 16, most of them for the load-or-hold selects of its 16-bit reference. It took 17 of the 84 NOR2
cells, 2 of the 42 XOR2 cells and none of the 42 AOI22 cells. A group therefore holds a third NAND2, a third INV
and a second OAI22 in place of the two NOR2 cells and the XOR2. The AOI22 is left out as well, because the cone
synthesis took OAI22 for the selects and no AOI22 at all. The group has 14 gates and flip-flops where release
1.1's has 15, and takes 6.75 um of row where release 1.1's takes 7.51 um.

A group no longer holds a whole two-bit compare, since its one XNOR2 is its only compare cell (the 16-bit compare
of metal revision 1 took 14 XNOR2 and 2 XOR2 cells), so a wide compare spreads over many groups.

Releases 1.1 and 1.2 carry the earlier group: 2 DFFHQNx1, XOR2x2, XNOR2x2, 2 NAND2x1, 2 NOR2x1, AOI22x1,
AOI21x1, OAI22x1, OAI21x1, 2 INVx1, BUFx2 and 2 TIELOx1, in 42 groups of 17 cells (714). Metal revision 1 is
made on those.

The plan has 48 groups, 672 gates and flip-flops, which is 1.10% of the base's 60,817 synthesized cells and 1.03%
of the final drop's 65,213 (both R14). With their 96 tie cells they are 768 cells of 87.5 um2, 0.36 points of
utilization. They count in utilization like any other cell, so the final drop's 47% to 49% must hold with them.

The groups stand on a grid that is denser where the control units are placed. The corners are listed in
flow/spare_plan.txt:

- 18 groups on a 28 x 26 um grid over the band west of the cluster (x = 14 to 154 um, y = 53, 79 and 105 um).
- 4 groups between those points around the verifier's job list and scheduler (x = 112 and 140 um, y = 66 and
  92 um).
- 16 groups on a 20 x 20 um grid in the strip between the end of the history rows and the cluster (x = 178 and
  198 um, y = 10 to 148 um), where the APB registers and crossings, the report port, the cell state and the DMTC
  timer are placed in both revisions.
- 5 groups in a third column of that strip (x = 188 um, y = 40 to 120 um), beside the APB registers and the
  status crossing. Metal revision 1 took 17 of the 20 east groups of release 1.1 and five more from the centre.
- 5 groups above the register files, between the DFT macro and the keep-out (x = 214 and 230 um, y = 88 and
  108 um, and one at x = 222 um, y = 98 um).

The east strip thus has one group per 310 um2 of core, the band one per 730 um2. No group is in the keep-out, in
a macro channel or in a channel mouth.

The groups are inserted after global placement and scan stitching, so that no chain takes a spare flip-flop.
Each group is laid out in two rows from its corner and moved by whole sites and rows to the nearest legal place,
at most 5 um from its planned place. Spares are placed FIRM, so that no later legalisation moves them. Their
outputs are open. The gates, the tie cells and the tie nets are set dont_touch at once. The flip-flops are set
dont_touch only once the clock tree is built, because the tree builder stops on a flip-flop under dont_touch.
Their clock pins are tied low, so no clock reaches them and they are not timed.

The floorplan check holds every spare of the plan to its master, its place within 5 um, a fixed status, and
inputs tied in its own group only, and it holds the tie pairs to abutting cells in one row. A database of
release 1.1's mix therefore fails it against this plan. `make handoff` lists every spare and tie cell of a
revision with its place and its nets in drsd_spares.csv. The cone synthesis of a metal fix takes its masters
from the spare groups of the fix's start, so that a fix on release 1.1 maps onto that release's eleven masters
and a fix on a later database onto its eight.

Timing budget
-------------

At SS, 0.63 V, 100 C with 5% OCV, the 904 ps period leaves about 735 ps of logic and wire per stage after
clock-to-output, setup, the 27 ps setup uncertainty and the derates. Hold uncertainty is 8 ps, and hold is also
checked at FF.

The SRAM read path is the longest planned one. The figures rest on the kit's typical-only abstract SRAM models
and are estimates:

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
   * - SRAM access, 218 ps plus 10% for the typical-only view
     - 240 ps
   * - 16:1 AND-OR select
     - about 100 ps
   * - Wire, up to 150 um
     - about 90 ps
   * - Spare against 735 ps
     - about 300 ps

The 1,825 SRAM inputs (16 x 74 + 73 + 4 x 142) need about 50 ps of hold at every corner (also an estimate).
Two one-cycle loops have no pipeline relief: the lane accumulate (a 20-bit add with its clear select) and the
running maximum (a 24-bit compare with its select, log-depth). `rpt_ready` is the one input that does not go
first to a flip-flop. After its 450 ps budget it has about 380 ps for its input buffer and a fan-out of about 70
(the 65 output flip-flops and the FIFO read), which is why those flip-flops sit at the east pins.

The port budgets are given in *drsd integration notes*, section Port timing.

At sign-off of the first full flow every path met timing at SS, TT and FF in both modes. The worst setup slack
was +24.6 ps at SS (a correlator lane), the SRAM read path and the running-maximum loop among the paths that met,
and the worst hold slack was +2.3 ps (shift mode, FF). Slacks of paths through the SRAMs rest on the typical-only
models and are estimates.

Final drop
----------

The final drop adds CSI-RSRP. For each confirmed occasion, up to two configured non-zero-power CSI-RS
resources of its carrier are transformed by the verifier, descrambled with their own Gold sequence and
measured in the central six resource blocks. The results accumulate in words 32 to 63 of the cell-state
register files and leave as reports of types 4 and 5 in the base's report format. Software configures the
resources in registers 0x400 to 0x43C (*drsd interface*, section Final drop).

The CSI-RS symbols end several hundred samples after the PSS, so they enter the verifier's job list as two
deferred jobs per candidate with their own earliest start and deadline, and the verifier serves other
candidates meanwhile. The drop adds no port and keeps LANES = 3. About 8% more logic goes on the verifier
scheduler, a CSI measure datapath built like the CRS detector, and the cell-state update path.

With every resource disabled, which is the reset state, no CSI job is created, and the final drop gives the
same reports and counters as the base. Its job timing may differ by one cycle per type 1 occasion, because the
cell state also clears the entry's CSI word (section Cell state below) before it takes the next request.

The final drop is a patch set in eco/ that make applies to a copy of the frozen base RTL and testbench. It is
built by the same flow from the base's outline and pin DEF, and signed off by its own configuration with the
same limits and a `[frozen]` table that keeps the pins, the pin order and the outline.

CSI-RS resources
~~~~~~~~~~~~~~~~

A resource is measured in the subframe of the occasion's SSS and PSS (sf = 0 or 5, from the kept hypothesis),
in slot ns = 2 sf + 1. We support the CSI-RS configurations of 3GPP TS 36.211, table 6.10.5.2-1 (normal cyclic
prefix, one or two ports) whose elements lie in symbols 2 and 3 of that slot, which are symbols 9 and 10 of the
subframe. Their useful parts start at::

    s9  = p + 412        (l = 2)
    s10 = p + 549        (l = 3)         (mod 2^16, like every position)

and symbol 10 ends at p + 676. Port 15 is measured in the elements of the central six resource blocks::

    kre_j = k' + 12 j,  j = 0 .. 5

mapped to DFT bins exactly as the base maps kre (section DFT). The measurable configurations and their k':

.. list-table::
   :header-rows: 1

   * - Configuration
     - k'
     - Configuration
     - k'
   * - 1
     - 11
     - 13
     - 4
   * - 2
     - 9
     - 14
     - 3
   * - 3
     - 7
     - 15
     - 2
   * - 6
     - 10
     - 16
     - 1
   * - 7
     - 8
     - 17
     - 0
   * - 8
     - 6
     - 12
     - 5

Any other configuration number (0 to 31) is stored and read back as written but never measured. A resource is
measurable when its enable bit is set and its configuration is in this table.

Sequence
~~~~~~~~

The sequence is that of 3GPP TS 36.211, section 6.10.5.1, from the pseudo-random sequence c(i) of section 7.2
that the CRS detector uses::

    c_init = 2^10 * (7 (ns + 1) + l + 1) * (2 N_ID + 1) + 2 N_ID + 1      (ns = 2 sf + 1, l = 2 or 3)
    q(j)   = (1 - 2 c(104 + 2j)) + j (1 - 2 c(105 + 2j)),  j = 0 .. 5      (m' = 52 + j, unnormalized QPSK)

m' = 52 + j holds for a carrier with an even number of resource blocks (100 for LAA at 20 MHz), whose central
six resource blocks are aligned with kre.

N_ID is the resource's scrambling identity (9 bits, 504 to 511 used as written), or the occasion's PCI when the
resource's identity-from-PCI bit is set. The two symbols of one resource thus carry different sequences, and
two occasions of one candidate with identity from PCI get their own.

Measure
~~~~~~~

The measure reuses the CRS arithmetic and widths. It is differential over neighbouring elements, 12
subcarriers apart, so a delay inside the cyclic prefix is a constant phase that the magnitude of R does not
see, and the noise of independent elements does not bias it. For one occasion and one resource, over symbols 9
and 10::

    D_a(j)   = Y_a[kre_j] * conj(q(j))                     (10 bits signed per component)
    Dre      = Yre * qre + Yim * qim
    Dim      = Yim * qre - Yre * qim
    Qsym(j)  = sum_a D_a(j) * conj(D_a(j+1)),  j = 0 .. 4
    R        = sum of Qsym(j) over both symbols and j      (complex, 25 bits signed per component)
    M        = |R.re| + |R.im|
    csi_rsrp = min(M >> 5, 16383)                          (14 bits)

R sums 40 products of at most 2 x 256^2, which stays below 2^23, so it never overflows. There is no threshold
test, and every measured resource gives a value. The shift is one less than the CRS rsrp's, because R has 10
products per antenna against the CRS test's 22, so a resource sent at the CRS level reads about the same.

The two kept hypotheses that CRS7 confirmed (the occasions) are each measured, for each of the two resources, on
the same two transforms, as the CRS test does. Both resources always share symbols 9 and 10, so a candidate needs
two CSI transforms whatever it measures, and two resources with the same configuration and identity give the
same value.

The cover of ports 15 and 16 is +1, +1 and +1, -1 over the two symbols. The differential products square the
cover away, so port 16 of a two-port resource adds its power to the value. The testbench cases send port 15
only.

Jobs
~~~~

A candidate gets two more jobs after CRS7:

.. list-table::
   :header-rows: 1

   * - Job
     - s
     - D
     - Needs
   * - CSI9
     - p + 412
     - 1420
     - a free CSI context
   * - CSI10
     - p + 549
     - 1557
     - the context its CSI9 took

D is 1008 beyond s, as for CRS7. The choice of the smallest remaining = p + D - W_C, the tie rule (lowest slot
index), the scan, the signed readiness rule and the late rule at the grant are those of the base jobs. s of a
CSI job lies ahead of W_C when the job is created, and the signed rule makes a CSI9 job ready once W_C reaches
p + 540 and a CSI10 job once it reaches p + 677.

The first decision is taken when the last confirmed occasion of CRS7 has been taken by the cell state. The
candidate goes on to CSI9 when both hold:

- at least one kept hypothesis passed the CRS test
- in the core's configuration in that cycle, the carrier is enabled (CTRL bit C) and has at least one
  measurable resource

The slot then stays valid with the next job CSI9 and keeps a 2-bit mask of the confirmed hypotheses. Otherwise
the slot is freed exactly as in the base. Either way the CRS context is freed at this point.

There are two CSI contexts. The second decision is taken when a CSI9 job takes a free context, at the clear
pulse that follows its transform (where CRS4 takes its CRS context). The context then holds a snapshot of the
carrier's two resources as the core's configuration has them in that cycle (enable, configuration,
identity-from-PCI bit and scrambling identity) and the partial sums R for 2 occasions x 2 resources. A
resource is measured when it is measurable in the snapshot. If the snapshot has none, the candidate finishes
there without result and frees its slot and the context. The registers of a context load only while a CSI9 or
CSI10 job that holds it runs (behind a clock gate or a load enable), so an idle context does not switch.

After CSI10 each confirmed occasion with at least one measured resource is handed to the cell state as a CSI
update, the first-ranked occasion first. It carries the carrier, PCI, sf, offset(p) and time(p) (from the timing
anchor and the opening as they stand when CSI10 finishes, as the base does at CRS7), the mask of measured resources and
csi_rsrp of each. The slot and the context are freed when the last update has been taken. A late CSI9 or CSI10
load drops the candidate's CSI measure, frees its slot and any context it holds, and counts in job_late. Its
occasions were already reported.

A confirmed candidate with a resource enabled holds its slot until about p + 700, against about p + 290 in the
base. Cells of one N_ID_2 on one carrier that come more often than four per 700 samples therefore find their
four slots taken, and the excess is dropped and counted in cand_drop.

The CSI10 load is granted by W_C = p + 1557 at the latest, and its transform and measure take about 2,500 cycles
more. The carrier's next window must not open before then, or the update takes its offset and time from the new
window and finds no entry. Every DMTC period of 40 ms or more leaves a wide margin.

Cell state
~~~~~~~~~~

Word 32 + i of a carrier's register file belongs to entry i:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - resource-0 count (saturating at 255)
   * - [31:8]
     - resource-0 accumulator (24 bits, saturating sum of csi_rsrp)
   * - [39:32]
     - resource-1 count (saturating at 255)
   * - [63:40]
     - resource-1 accumulator (24 bits, saturating sum of csi_rsrp)

When an occasion takes entry i as a new cell (type 1, into a free entry or by replacement), the unit also writes
word 32 + i with 0 before it takes the next request. The word is thus cleared whenever its entry changes cell,
and it is meaningful only while entry i is valid. The register files are not reset, so the word of an entry
that was never taken holds no defined value.

The cell state takes occasions and CSI updates one at a time, in the order the verifier hands them on. A CSI
update is matched against the carrier's table with the occasion's rule (valid, PCI equal, cyclic offset distance
within jitter_tol, lowest index). On a match at entry i the unit reads word 32 + i, adds each measured resource
(count + 1 and accumulator + csi_rsrp, both saturating), writes the word back and pushes one report per measured
resource, type 4 for resource 0 ahead of type 5 for resource 1. csi_count (16 bits, wraps) counts the update.
The entry word, its last-seen window and its valid bit do not change.

With no match the cell has been replaced since its occasion. Nothing is written, no report is pushed, and
csi_drop (16 bits, saturating) counts the update. A value is reported only together with its accumulation in
the table, and a cell no longer in the table has no word to hold it.

Reports of types 4 and 5 carry the carrier, PCI, sf, offset and timestamp of the update in the base's fields,
and csi_rsrp of this occasion in the measured-value field. A cell's type 4 and 5 reports leave after the type 1
or 2 report of the same occasion. Otherwise their order against other reports of the carrier is free. The
format is in *drsd interface*, section Final drop.

Configuration and resets
~~~~~~~~~~~~~~~~~~~~~~~~

The resource registers travel to the core on the held configuration bus with the rest of the configuration and
take effect when the core captures the bus, like every other field. The core reads them only at the two
decisions above, so a write in mid-window changes only the decisions taken after it reaches the core. A
candidate past the first decision keeps going to CSI9 after its carrier's resources are disabled, and then ends
at the second decision. A candidate that passed the first decision with nothing enabled is not measured, even if
a resource is enabled before its CSI9 would have been ready.

A core reset alone clears the slots, both CSI contexts and the counters like every other job and counter. No
CSI update and no type 4 or 5 report follow the reset. The words 32 to 63 keep their contents, and each is
cleared when its entry is next taken.

The base's rule for a disabled carrier (Candidate slots and jobs) covers the CSI jobs as well. While CTRL bit C
is clear, a candidate of carrier C waiting for CSI9 or CSI10 is finished without a CSI update and frees its slot
and any CSI context it holds. A CSI9 or CSI10 job of carrier C in progress completes its transform but hands on
nothing, and an update of it not yet taken by the cell state is withdrawn. A CRS7 job that ends while the
carrier is disabled reports nothing and goes on to no CSI job. The other carriers' CSI jobs go on and take the
contexts that are freed. An APB reset alone sends the defaults (cfg_defaults = 1), which disable every carrier
and every resource, so its capture ends every candidate and its CSI work.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Entry replaced between an occasion and its CSI update
     - The replacing occasion clears word 32 + i. The update finds no entry, writes nothing, pushes no report and
       counts in csi_drop.
   * - Co-timed cells of one carrier, the second new with the table full
     - The second cell's occasion comes first (its CRS7 job is ready at p + 266 and has the earlier deadline),
       so it replaces before the first cell's update arrives at p + 677 or later.
   * - Both resources in symbols 9 and 10
     - Both are measured on the same two transforms in one CSI9 and one CSI10 job. Equal configuration and
       identity give equal values.
   * - Resource register written in mid-window
     - Used from the first decision after the write reaches the core. Snapshots taken earlier keep their values.
   * - Core reset alone with CSI jobs pending
     - Slots and contexts cleared, no CSI report, CSI_COUNT and CSI_DROP restart at 0.
   * - CTRL bit C cleared with CSI jobs of carrier C pending
     - Every candidate of carrier C waiting for CSI9 or CSI10 ends without update, and a running CSI job of
       carrier C hands on nothing. Slots and contexts are free before the carrier is enabled again, and the
       other carriers' CSI jobs take the contexts.
   * - APB reset alone with CSI jobs pending
     - The defaults clear every CTRL bit, so the row above holds for every carrier that was enabled.
   * - CSI update and occasion at the cell state
     - One at a time, in the verifier's hand-over order.
   * - CSI update of a cell, and a new cell of the carrier at least 412 samples later that replaces its entry
     - The update comes first. Its CSI10 job is ready at p + 677 with the deadline p + 1557, and the new cell's
       CRS7 job is ready after it and has the later deadline. The replacement then clears the updated word.
   * - Type 4 or 5 report into a full FIFO
     - Dropped and counted in RPT_DROP, as every report. The cell word is updated all the same.

CSI cycle budget
~~~~~~~~~~~~~~~~

We derive the measure from the CRS detector. For each sequence it spends 127 cycles of setup (selection, seed,
116 Gold steps and the pipeline) and 4 cycles an element, and after the second symbol 12 more for the final
test. With 3 cycles to start and finish this gives the CRS detector's figures, 2 x (127 + 12 x 4) + 3 = 353
cycles for symbol 4 and 353 + 2 x 12 = 377 for symbol 7. A CSI job measures four sequences (2 occasions x 2
resources) of 6 elements:

.. list-table::
   :header-rows: 1

   * - Step
     - CSI9 cycles
     - CSI10 cycles
     - Basis
   * - Job choice
     - 51
     - 51
     - scan of the 48 slots
   * - Load
     - 128
     - 128
     - 128 samples
   * - Transform
     - 1,848
     - 1,848
     - as for the base jobs
   * - Measure
     - 607
     - 655
     - 4 x (127 + 6 x 4) + 3, and 4 x 12 for the final test after symbol 10
   * - Total
     - 2,634
     - 2,682
     -
   * - Grant wait
     - up to 390
     - up to 390
     - one position set

A candidate with CSI-RS thus takes about 14,800 cycles, and at most about 16,900 with every grant wait. The CSI
jobs do not count against the base's 14,000-cycle ceiling, which protects symbol 4. Their deadline p + 1420 lies
beyond the SSS and CRS4 deadlines of every candidate up to 686 samples younger, so earliest deadline first serves
those ahead of them.

DR-5 cluster. A three-sector site seen on all four carriers hands on 12 candidates together at about p + 258. At
line rate their SSS, CRS4 and CRS7 jobs (12 x 9,500 = 114,000 cycles, 198 samples) end by about p + 460, before
any CSI9 job is ready at p + 540. With two contexts the CSI jobs then run as A9, B9, a wait for p + 677, then A10,
C9, B10, D9 and so on. The 22 jobs after p + 677 take about 22 x 3,050 = 67,100 cycles (117 samples) with every
grant wait, so the last CSI9 starts by about p + 780 and the last CSI10 ends by about p + 795, against the CSI9
deadline p + 1420 and the CSI10 deadline p + 1557. Symbol 9 of the cluster is overwritten when sample p + 1436
is written, 650 samples after the last CSI9 load.

A second site 420 samples later hands on its 12 candidates at about p + 680, and their SSS jobs (deadline
p + 1154) run first. Their CRS4 jobs need the two CRS contexts, which only their own CRS7 jobs free, and a CRS7
job (deadline p + 1566) waits behind the first site's CSI jobs (p + 1420 and p + 1557). The second site's CRS4
jobs therefore alternate with the first site's CSI jobs. The job-list schedule that model/gen_cases.py runs on
the csi_cluster case at the worst job lengths (every grant wait included) puts the last CRS4 load of the second
site 150 samples before its deadline and the last CSI9 load of the first site 524 samples before its own. A
third site 420 samples after the second would meet the same coupling, with the CRS4 deadline as the limit.

Metal revision 1
~~~~~~~~~~~~~~~~

Release 1.2 makes the first metal-only fix, to the final drop alone. It adds IRQ_STATUS bit 5 (CSI update
discarded) and its enable, defined in *drsd interface*, section Metal revision 1. The bit is set like bits 0 to 3.
A 16-bit reference, last_csi_drop, holds CSI_DROP of the previous snapshot in the pclk domain beside the other
counters' references, and a snapshot that differs from it sets the bit once reference_valid is 1. The compare reads
only snap_csi_drop, which the status crossing already loads, so the fix adds no crossing. In release 1.2 REVISION
read 0x00000011, with METAL_REVISION at 1 and the RTL revision still 1. With IRQ_ENABLE bit 5 at 0 the reports, the
counters and their timing are those of release 1.1.

The RTL is the final drop's with eco/m1_rtl.patch applied after its patch set (`make eco-m1`). Bit 5 gets a
bench run of its own, csi_irq, chained after the overload run, and a unit test of the APB registers
(tests/apb_irq_tb.sv, `make m1-unit`). The unit test drives the core side directly, so that CSI_DROP walks a one
and a zero through all 16 bits, which no bench case can reach, since none drops more than one CSI update.

The layout is planned on release 1.1's final-drop database. Only M1 to M5 and the vias up to V4 are remade, and
no cell is added, removed, moved or resized:

- The new logic (18 flip-flops for last_csi_drop[15:0], irq_status[5] and irq_enable[5], and 144 gates, eight
  of them buffers that repeat the snapshot strobe) is synthesized onto the spare groups' masters and bound to
  162 spare cells in 22 groups, most of them in the east strip near the APB registers.
- Each spare flip-flop taken has its clock pin moved from its group's tie cell to a nearby leaf of the pclk
  tree.
- The new next states of irq and apb_prdata[5] are the old ones ORed with the bit 5 terms. The old next-state
  net of irq runs on M6 and M7, so it keeps those wires and is cut off the flip-flop's D pin below M5.
- Bit 0 of the metal revision moves from the TIELO to the TIEHI cell of its pair.
- A net that only gains loads keeps its wires and gets a branch from its driver, and every other net that the
  fix touches is routed again on M2 to M5, with all other nets held as they are.

DFFHQNx1 has no scan input, so the 18 new flip-flops are on no chain, and the chains stay as release 1.1 built
them. The new logic is not tested by scan, which is a loss of test coverage (*drsd design review findings*,
R5-5). The sign-off configuration of metal revision 1 holds M6 to M9, V5 to V8 and the base layers of release
1.1's final-drop database frozen.

Verification plan
-----------------

A bit-exact reference model in model/ implements the arithmetic of this note. model/gen_tables.py writes the
constant tables of the RTL, and model/gen_cases.py writes the test cases into tests/cases/NAME/ (stimulus, APB
writes, expected reports and, where a run checks them, expected counters). The self-checking testbench
tb/drsd_tb.sv is written from this note and *drsd interface*, apart from the RTL. It runs in Verilator and in
the simulator, and each run is chosen by `+test=NAME`:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it shows
   * - workload
     - four carriers of noise at a spacing of 64 cycles, window open throughout. It reads CORR_COUNT over APB at
       both ends of a steady stretch, prints `FIGURE correlations_per_us` and fails below 23.04. It also
       expects SKIP_COUNT > 0 with IRQ_STATUS bit 1 and `irq`, and no report. Once the array has caught up,
       CORR_COUNT / 3 + SKIP_COUNT, the positions correlated and skipped, must lie within the 6,284 to 6,292
       that the schedule allows summed over the four carriers (positions.hex, from n_C between W_C - 129 and
       W_C - 127 at L = 3). It gives the activity for power.
   * - detect
     - four carriers with cells 20 dB apart in level between carriers, PSS at every residue of p mod L, exact
       set of reports
   * - cluster
     - two three-sector sites on all four carriers, the second 150 samples after the first and 6 dB weaker, at
       line rate, with symbol-7 jobs waiting while others are served. All 24 candidates are accepted (four
       slots per carrier and reference) and verified with no late job. At this distance each site's symbols
       fill the other site's transforms, so only the first site's 12 cells confirm, and the case expects 12
       reports. Co-timed cells on one carrier get orthogonal antenna gain vectors.
   * - overload
     - more candidates than the verifier can serve at a compressed spacing: JOB_LATE > 0 and CAND_DROP > 0,
       reports checked as a subset
   * - samepss
     - two cells with the same N_ID_2, 4 samples apart (both reported) and 40 samples apart (as the model says).
       The run also drives the slots case, in which two cells with the same N_ID_2, 8 samples apart, take entry
       2 of their candidate group, and the SSS job of a flushed cell that keeps no hypothesis runs between the
       pair's SSS and CRS7 jobs. The case rests on its fixed noise and gain seeds. The run then drives the
       positions case, two cells of carrier 2 with different N_ID_2 at positions 509 and 515, which differ in
       bits 1 to 9. The second candidate is accepted while the first one waits for its CRS7 job, and both are
       reported with their own offsets.
   * - celltable
     - more than 32 cells on one carrier over several windows: jitter matching, replacement of the entry unseen
       longest, no thrashing
   * - wrap
     - windows across the timestamp wrap with the same cells matched before and after, and a cell at offset
       1918 matched at offset 1 with a jitter tolerance of 3
   * - apb
     - register map, reset values, PSLVERR on unmapped addresses and read-only writes, reserved range, W1C,
       `irq`
   * - reset_core
     - `rst_n` alone in mid-traffic after an odd and an even number of configuration writes, APB access in the
       first cycle after the reset, counters read across it, opening needed, detection after a fresh DMTC_OPEN
   * - reset_apb
     - `presetn` alone in mid-traffic after an odd and an even number of writes, the defaults update, APB
       access in the first cycle after the reset
   * - reset_min
     - both resets at their minimum lengths, alone and together, stepped through every cycle of a configuration
       transfer and a status transfer. `rst_n` of 8 to 20 cycles is also asserted at every clk cycle over the
       second status request after a long reset, timed from the first snapshot by `irq` (IRQ_STATUS bit 4), so
       that some steps meet the rising request edge in the first stage of the pclk synchronizer. After every step SNAPSHOT_COUNT is read 30 pclk cycles apart and must advance by 3
       to 15, since one request in flight gives a snapshot every 3 pclk cycles.
   * - backpressure
     - random `rpt_ready`: every report exactly once and in order, then `rpt_ready` held low until RPT_DROP
       counts the lost words
   * - pairs
     - five pairs of co-timed cells on carrier 0, 600 samples apart at a spacing of 210 cycles, each of N_ID_2 0
       and of N_ID_2 1 or 2 at one position. The two CRS7 jobs of a pair tie on their deadline, and the reports
       are compared in exact order, N_ID_2 0 first in every pair.
   * - flush
     - one cell in each of two windows that end 3 and 1 samples after its PSS start, so that the flush at the
       window end hands the candidate on before its CRS7 start p + 138 is written. The carrier's samples then
       stop 133 samples after the window end for 30,000 cycles. The CRS7 job must wait for its samples, both
       occasions are reported and JOB_LATE stays unchanged.
   * - carrier_off
     - two co-timed cells on carrier 0 and one cell on carrier 1, 1,300 samples later. A timed write clears CTRL
       bit 0 once sample p + 260 of carrier 0 is written, when both candidates have been handed on and their CRS7
       jobs are not ready. The capture must end both without report and free the CRS contexts, so that carrier
       1's occasion is reported, with JOB_LATE unchanged. The run then repeats the case with `presetn` alone in
       place of the write, whose defaults disable every carrier, programs the case again with carrier 0 left
       disabled, and expects the same.
   * - opening
     - one cell in five windows of carrier 0, its PSS 1132 samples after each opening, which lies 11 Ts before a
       sample, so that rounding (t - opening) / 16 to the nearest would give offset 1133. Window 0 opens late
       from a DMTC_OPEN_0 write 571 samples after its opening. The carrier is disabled from 20 samples before the opening of window 1 to 233 after it, and from 310 to 460 samples
       after the opening of window 2. Window 3 opens cleanly. Window 4 is closed by a DMTC_DURATION_0 of 200
       samples at 300 after its opening and opened again by the full duration at 520. Timed writes go out as
       in the final drop's cases (apb_timed.hex), and the periods between windows without samples are left
       out. Exact set of reports, all at offset 1132 with the PSS's own timestamp, type 2 from window 1 on,
       and the cell table.
   * - long_window
     - one window of 36 subframes on carrier 0 (DMTC_DURATION_0 = 69,120 x 16 Ts, DMTC_PERIOD_0 3,000 samples
       longer), more than the 2^16 samples that the sample counter spans. A cell whose PSS lies 835 samples
       after the opening is seen again 68,035 samples after it, and two more cells lie 1,240 and 2,480 samples
       before that, so that the three late positions take every residue modulo L and the first lies 19 samples
       past 2^16. Samples come every 8 cycles, where the array skips ahead, and every 160 cycles within 1,500
       samples of each PSS, as the case's stretches.hex lists them. Exact set of reports, each with the
       timestamp of its PSS's first sample and its offset from the opening (835, 275, 1515 and 835, the last
       of type 2), the cell table, SKIP_COUNT risen, CORR_COUNT / 3 + SKIP_COUNT within the window's 69,120
       positions plus at most L - 1 (positions.hex), and JOB_LATE unchanged.

Sign-off allows twelve runs, so a run may chain tests separated by commas. The pairs, flush, carrier_off, opening
and long_window tests run after reset_min, overload, apb, reset_apb and samepss (`+test=apb,carrier_off`), and in
the final drop long_window runs after overload and csi_irq. The twelve runs take about 75 s in Verilator on the
full RTL, run one after the other, of which long_window takes 6 to 10 s. Before it programs or replays a case, the
bench moves `rx_time` back to the case start, because only a fresh DMTC_OPEN_C aligns a carrier's timer. After
each case it reads the final cell table over APB and compares it with the model's, and it checks the candidate
totals (accepted plus dropped) wherever the model gives them.

Final drop runs
~~~~~~~~~~~~~~~

Every base run also runs on the final drop, with the same case files and expected results, since those cases
enable no resource. The apb run there uses the final drop's register map, in which 0x400 to 0x444 hold the CSI
registers and the reserved range starts at 0x448. The final drop adds these runs:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it shows
   * - csi_one
     - one cell on each carrier in two windows, with resource 0 alone. Between the windows timed writes move
       each carrier's resource to another configuration (enable cleared, identity written, enable set), so the
       windows measure configurations 1, 8, 12 and 17, then 3, 14, 15 and 6. Each window has the identity
       from the register on two carriers and from the PCI on the other two, and subframes 0 and 5. The second
       window's occasions are type 2, and each CSI word holds two values. Exact set of reports, CSI_COUNT, the
       cell words 32 to 63, and JOB_LATE unchanged.
   * - csi_two
     - both resources on every carrier: configurations 2 and 13 with their own identities on carrier 0, both on
       configuration 7 with the identity from the PCI on carrier 1 (equal values), resource 1 alone on
       configuration 16 on carrier 2, whose resource 0 is disabled on a measurable configuration, and on
       carrier 3 resource 0 on configuration 12 beside resource 1 enabled on configuration 4, which is not
       measurable (type 4 alone). With csi_one it measures all twelve configurations of section CSI-RS
       resources.
   * - csi_cluster
     - two three-sector sites on all four carriers, the second 420 samples after the first, at line rate, with
       both resources on every carrier. All 24 occasions confirm and all 48 CSI reports arrive with JOB_LATE
       unchanged, while the CSI jobs of the first site wait behind the second site's SSS and CRS4 jobs.
   * - csi_replace
     - sixteen sites of two co-timed cells, 420 samples apart, fill one carrier's table within one window, so
       every entry was seen in that window. Two new co-timed cells then replace entry 0 in turn. The first
       one's CSI update finds no entry (CSI_DROP 1), and the second one's is applied. A new cell 420 samples
       later replaces entry 0 once more, after that update, so word 32 ends with the third cell's value alone
       and would hold both values (count 2) without the clear. The pair's two clears follow each other with
       nothing written between, so the case does not tell them apart.
   * - csi_disable
     - a site of three cells on carrier 0 and one cell on each other carrier, all at one position, and the same
       cells in a second window, resource 0 on every carrier. A timed CTRL write disables carrier 0 at
       p + 600, when by the tie rule its first two cells hold both CSI contexts and wait for CSI10 and the
       third waits for CSI9, and enables it 40 samples later. Carrier 0's three CSI measures end without update,
       and the other carriers' CSI9 jobs take the freed contexts. In the second window every cell is type 2 and
       measured, so carrier 0's CSI words hold one value and the others' two. Exact set of reports, CSI_COUNT
       9, CSI_DROP 0 and JOB_LATE unchanged.
   * - csi_rescan
     - the csi_disable cells in three windows 2095 periods apart, with carrier 2's cell on N_ID_2 = 2, so that it
       takes slot 32 (carrier 2, reference 2, entry 0), chained after the apb run. At p + 629 of each window two
       CTRL writes in one period disable carrier 3 and then carriers 0 and 2 as well, and a third enables all
       three 40 samples later. The first capture frees carrier 3's waiting slot and so restarts the verifier's
       slot scan. The second comes three `pclk` periods later, when the restarted scan reads slot 32, which it
       frees, and carrier 0's CSI10 jobs give up both CSI contexts. The scan must start again and leave that read
       out. A scan that chose the freed slot would run a CSI9 job whose context no CSI10 job frees, and once both
       contexts are lost, carrier 1's later CSI measures never run. Three `pclk` periods take 33 or 34 `clk`
       cycles and only 33 meets the read, but the window spacing moves the `pclk` edge by about a third of a
       `clk` cycle from window to window, so at least two windows meet it whatever the start values. Carriers 0,
       2 and 3 end their fifteen CSI measures without update. Exact set of reports, CSI_COUNT 3, CSI_DROP 0 and
       JOB_LATE unchanged. The model finds one more candidate on carrier 1 in the first window, which does not
       confirm.
   * - csi_workload
     - the workload run with both resources enabled on every carrier. It prints
       `FIGURE correlations_per_us`, fails below 23.04, and expects no report and CSI_COUNT 0. Noise confirms no
       cell, so the run has no CSI job, and the final drop's power figure taken from it carries no CSI
       switching. This is a known limit of the final drop's power and IR checks.
   * - csi_reset_core
     - the csi_reset case with `rst_n` alone at the period in params word 9, while the second cell waits for
       CSI9 and its type 1 report has left. The reports before the reset are exactly those of
       expected_reset.hex, no report follows, and CSI_COUNT and CSI_DROP read 0. After a fresh opening the
       case runs again in full.
   * - csi_reset_apb
     - the csi_reset case with `presetn` alone at the same period. The CSI registers read 0, the waiting
       candidate ends without update, and CSI_COUNT has risen by params word 11 and stays there. Programmed
       again, the case runs in full with types 1 read as 2, CSI_COUNT rises by exactly expected_counts word 3
       and CSI_DROP stays unchanged. The run ends with the tables of cell_table_apb.hex and csi_table_apb.hex.
   * - csi_config
     - resource registers written in mid-window at the periods of apb_timed.hex, between the two decisions of a
       candidate and between candidates, including a resource enabled after a candidate's first decision (no
       result) and disabled after it (ended at CSI9)

The bench compares type 4 and 5 reports with the expected ones as a set per carrier, field by field, and type 1
and 2 reports as in the base. Within each occasion it checks that the type 4 report leaves before the type 5
report and both after the occasion's type 1 or 2 report. CONFIRM_COUNT counts the occasions the cell state
takes, as in the base, and no CSI update. An applied CSI update pushes one report per measured resource.

The final drop's cases add these files and fields to a case folder:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - params.hex
     - four words after the base's eight: word 8 the number of timed APB writes, word 9 the sample period at
       which the reset runs assert their reset (0 for none), word 10 the number of reports in
       expected_reset.hex, word 11 the rise of CSI_COUNT before the reset. A base case has eight words, and the
       missing ones read as 0.
   * - apb.hex
     - the initial writes, which now include CSIRS_CFG_C_r and CSIRS_ID_C_r
   * - apb_timed.hex
     - present when params word 8 is not 0. One timed write a line, as the sample period (8 hex digits), the
       address (3) and the data (8), in period order. A write is issued once the sample of its period has been
       driven. The model applies it to the decisions from that period on and, for CTRL, to the samples of the
       following periods, and for the DMTC registers to the window timer from the next sample. The generator
       keeps it at least 40 samples before and 80 after each decision of a candidate of the carriers it
       changes, and a write that disables a carrier at least 40 samples before the CSI10 job of each candidate
       whose CSI work it ends. The base's opening case holds the file as well, with eight params words, and
       its run applies the writes itself.
   * - expected_counts.hex
     - word 3 the rise of CSI_COUNT and word 4 the rise of CSI_DROP. A base case lacks both, and the bench then
       expects both counters unchanged. All ones means not checked.
   * - csi_table.hex
     - words 32 to 63 of each carrier in use, in carrier order, 32 lines each as a defined bit above the 64-bit
       word. The bit is 1 where entry i is valid at the end of the case. The bench reads word 32 + i through
       CELL_SELECT and compares it where the bit is 1, and CELL_VALID must read 0 there.
   * - expected_reset.hex
     - present when params word 9 is not 0 (the csi_reset case). The reports that leave before the reset.
   * - cell_table_apb.hex, csi_table_apb.hex
     - present with expected_reset.hex. The final cell table and words 32 to 63 of the csi_reset_apb run, in
       the formats of cell_table.hex and csi_table.hex. They hold the occasions and CSI updates before the reset
       and then the whole case once more, whose window numbers follow those opened before the reset. The
       csi_reset_core run ends with cell_table.hex and csi_table.hex.

Sign-off is the installed `signoff` command with signoff/drsd.toml, in modes func and shift, against the limits
in signoff/drsd.limits.toml. Our own scripts in scripts/ cover what it does not measure:

- floorplan and scan rules on the placed design and the flow's settings (utilization, keep-out, pin sides,
  macro orientation, chains, routing layers)
- SLVT share
- pin identity between the two revisions (name, layer and position)
- a scan shift simulation through every chain
- a short four-state simulation in which no control output or read is unknown after reset. Both resets fall
  together at time 0 and are held for their minimum lengths. Software reads STATUS alone until it shows the
  core configured and nothing pending, and that read must be 0x1F00 (every carrier unarmed and needing an
  opening, no window), with CTRL at 0. IRQ_ENABLE is then written with every cause, so `irq` must rise with the
  first snapshots, and a configuration enables every carrier and arms it with an opening ahead of `rx_time`,
  after which STATUS must read 0x100F. The registers that the snapshots load are then read in turn, and
  SNAPSHOT_COUNT must advance by one in 2 to 10 pclk cycles. It runs on the RTL and on the synthesized netlist
  (`make four-state-netlist`). In the netlist an unknown condition is not read as false, so the run fails
  there on a copy of `status_crossing` without the quiet time after a core reset (`make
  four-state-netlist-broken`).
- a power-up run of the RTL of both revisions (tests/power_up_tb.sv, `make power-up`), with both resets at
  their minimum lengths from time 0. It starts from an unknown state, from two forced states and from the
  random two-state starts of seeds 1 to 8. In the forced states an acknowledged request was left at 1 with an
  enabling configuration on the held bus, or the APB reset synchronizer starts released, so that the APB side
  sends the configuration in its registers at its first two pclk edges. From the core's reset on, the crossing's
  outputs must keep their reset values, no opening may be loaded, and no carrier may be armed or have a window
  open, valid or counted (win_num 0). Until the first send after the APB reset has taken effect the core must
  capture nothing. STATUS must then read 0x1F00. `make power-up-broken` shows the run failing on a copy of
  `config_crossing` whose capture is live as soon as the core's reset ends.
- a unit test of `status_crossing` (tests/status_crossing_tb.sv, `make status-crossing-unit`). From each of
  the 32 start states of its five synchronizer and acknowledge flip-flops (both stages of each synchronizer
  and `status_ack`), at four pclk phases, `core_rst_n` is held low for 8 and for 20 clk cycles, and snapshot_new
  must then pulse once in 2 to 10 pclk cycles. `make status-crossing-unit-broken` shows it failing on the
  crossing of commit f81efc7.

Verification status
-------------------

Release 1.3 (record *R22: timestamps in long windows, the configuration crossing at power-up, and the record
run*, `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit f70f499) gives SIGNOFF PASS for both
revisions: the base with 28 checks, the final drop with 29. Base: power 33.42 mW on the workload at SS, setup
+45.4 ps, hold +7.7 ps (shift FF), coverage 99.5% of lines and 98.8% of branches, mutants 27 of 30 and 18 of 20.
Final drop: power 34.48 mW on the csi_workload run, setup +38.9 ps, hold +7.9 ps (FF), coverage 99.6% and 98.7%,
mutants 26 of 30 and 18 of 20. Gate simulation passes all twelve runs on both netlists from four starts in both.
Our own checks pass on both layouts, the four-state run on the routed netlists included, but the utilization
rules, which signoff/pending lists. The release runs (`--release`) of 1.3 have not been made. These figures are
estimates where they rest on the typical-only SRAM views (paths through the SRAMs, power and drop).

The draw's survivors are, in the base, 6, 10, 27 (the SSS write count's bit 1) and control 91 and 98, and in the
final drop 2, 6, 10, 29 (the same write count bit) and control 91 and 98. Control mutant 91 holds `!scan_restart`
at 1 in the verifier's `fetch_live`; its ports differ from the RTL's in the apb,csi_rescan run (`make
port-compare-broken`), so it is not argued below and needs a test. Mutant 10 holds bit 3 of carrier 2's sample
index at 1 in the history writer's anchor distance. The distance then reads up to 8 more, so the anchor steps at
most 8 samples early. Each step moves index and timestamp together by 2^14 samples and 2^18 Ts, so the anchor
stays a written sample's index and timestamp, and every position in the history still lies between 2^14 - 1032
and 2^15 samples after it. Every timestamp and offset is the same, and the ports can't see it. The others are the
survivors argued below, at new line numbers. The table below and the arguments are those of release 1.2.

The record run *R23: the skip count checked by value, and the record run* (`make signoff SIGNOFF_ARGS=--record`
on a clean clone of commit fe40d85) adds the bench's position accounting in the workload, csi_workload and
long_window runs and changes no RTL. It rebuilt R22's layouts byte for byte and gave SIGNOFF PASS for both
revisions with every figure above, the same coverage and the same mutant draw and survivors; the draw holds no
mutant of the skip count. The accounting fails both runs of both revisions on a copy whose skip count adds
skip_from instead of subtracting it (`make skip-mutants`), and it does not reach the skip of a window restarted
while the array lags, which no case makes.

All figures are taken at LANES = 3. They come from the record run of release 1.2 (*R16: record and release of
1.2, metal revision 1 of the final drop*, `make signoff` on a clean clone of commit 1d95ffd), for the base and
for metal revision 1 of the final drop. The scan flush and the four-state run are our own checks of the same
make run, on the same layouts. The release run of 1.2 (*R17: one make signoff with --release for release 1.2*,
`make signoff SIGNOFF_ARGS=--release` on a clean clone of commit 3b2fc2c) rebuilt the same layouts byte for byte
and gave the same figures for both, with base mutants 27 of 30 against 26 of 30 of the fix.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Base
     - Final drop, metal revision 1
   * - Bench
     - all twelve runs pass, 66 s in all. The workload run measured 25.46 correlations per microsecond against
       the 23.04 needed.
     - all twelve chained runs pass, 218 s in all, csi_irq after overload and csi_late after samepss and
       csi_config among them
   * - Line coverage
     - 99.6% (2,531 of 2,541 lines)
     - 99.6% (2,753 of 2,765 lines)
   * - Branch coverage
     - 98.8% (1,374 of 1,390 branches)
     - 98.7% (1,494 of 1,514 branches)
   * - Mutants, all modules
     - 27 of 30 drawn caught (90%, 85% required), 2 more proved equivalent and 1 set aside
     - 26 of 30 drawn caught (86.7%), 2 more proved equivalent and 1 set aside. None of the draw lies in the
       fix's new logic, whose eight hand-written mutants the csi_irq run and the unit test catch (`make
       m1-mutants`).
   * - Mutants, control logic
     - 19 of 20 drawn caught (95%, 70% required)
     - 19 of 20 drawn caught (95%)
   * - Gate simulation
     - every run passes on the synthesized and the routed netlist, from four starts each
     - every run passes on the synthesized and the routed netlist, from four starts each
   * - Scan flush
     - passes. Each chain of the routed netlist shifts 0011 and a walking one in a four-state gate simulation,
       and `scan_out` is checked. It fails when a link skips a flip-flop.
     - passes on the fix's routed netlist with the chains of release 1.1
   * - Four-state reset run
     - passes. The RTL starts from x, both resets are applied at their minimum lengths, and no control output is
       x after reset. It fails when the report FIFO's fill count loses its reset.
     - passes

In R16, as in R09, the base's mutant check set aside 16 further mutants by rule, without proof, and drew others
in their place. Each of them changes only a RAM's idle pins, unused reads or word order, or scan mode. The three
survivors among all modules cannot be seen at the ports:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Why the ports can't see it
   * - 6
     - the CRS detector's final-step condition inverted in the load of `pass_first`, so that the register
       loads in every cycle of the first hypothesis except the last final step
     - `pass_first` then holds the value of step 10 instead of step 11. The threshold product is complete after
       step 9 and the metric after step 1, so both values are equal, and `pass_first` is read only after the
       second hypothesis's final steps.
   * - 12
     - bit 21 of the reset value of `ws_time` inverted
     - the register is written at every window start before it is used
   * - 28
     - bit 1 of the SSS write count stuck at 0 in the compare with 60
     - the count stops at 61, and 62 is the only other count that reads as 60 with that bit at 0

The survivor in control logic is mutant 97, the correlator's gate enable stuck at 1. It cannot be seen at the
ports. The scheduler raises pass_step only together with pass_sample, and the gate is open in every pass read and
the 17 cycles after it. The delay line and the broadcast coefficients are loaded again from free-clock registers
and the sample bus before the first step of a pass reads them, the accumulators clear in every cycle without a
step, and the drain, antenna total and metric registers load only under free-clock enables that rise within 14
cycles of the last read. With the gate always open these registers load the same values in those cycles and
other values only where nothing reads them, so the enable costs power alone. The correlator's outputs and the
ports were compared cycle by cycle between the RTL and a copy with this mutant in all twelve runs, and they did
not differ.

Mutant 106, one bit of the candidate position's write select stuck at 1, rewrites bit 9 of the position in slot
28 (carrier 2, reference 1, entry 0) whenever any candidate is accepted. It is caught in R09, where the cluster
run is the first to fail on it. The positions case in the samepss run was written for it, and on a copy of the
RTL with this mutant that case loses the first cell's report and JOB_LATE rises.

We ran the final drop's function check again on commit e61031d, with the command of `make bench-final` (lock,
design, bench, coverage and mutants of its own sign-off configuration) on 4 cores. All twelve runs pass, 92 s in
all. Lines reach 99.6% (2,749 of 2,761) and branches 98.7% (1,491 of 1,511). The mutant check caught 26 of 30
drawn over all modules (86.7%, 85% required), proved 2 more equivalent and set 1 aside, and caught 19 of 20 in
control logic (95%, 70% required). It set aside 17 further mutants by rule and drew others in their place. The
draw, the verdicts and the survivors are those of the run at the commit that adds the csi_rescan case to the apb
run, which took 110 s for the twelve runs, and of the release run of *FD2: whole sign-off of both revisions, and
release 1.0*, whose gate simulation passed all twelve runs on both netlists from all four starts.

We ran the same check once more on commit c7c8960, which rebuilds the csi_rescan case, again on 4 cores. All
twelve runs pass, 142 s in all beside the coverage runs and 98 s in a bench run alone, of which the
apb,csi_rescan run takes about 15 s. Lines reach 99.6% (2,751 of 2,763) and branches 98.7% (1,493 of 1,513). The
mutant check caught 26 of 30 drawn over all modules (86.7%), proved 2 more equivalent and set 1 aside, and caught
19 of 20 in control logic (95%), mutant 91 among them in the apb,csi_rescan run. The survivors are those of the
table below.

The final drop's survivors cannot be seen at the ports. Line numbers are those of the final drop's RTL as `make
eco` writes it. The draw over metal revision 1 in R16 left the same four survivors and control mutant 98, at
the same lines, since eco/m1_rtl.patch changes only apb_regs.sv. `correlator.sv` and `correlator_lane.sv` are the base's files unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Why the ports can't see it
   * - 2
     - `cell_state.sv` line 206, the carrier compare in the read enable of carrier 3's register file held at 1,
       so that this register file is read at every cell-state read of any carrier
     - Read data is taken only as `ram_data[a_carrier]` (line 240), and only in the cycle after a read of
       carrier `a_carrier` (line 236): by the snapshot under `a_snapshot` (line 252), by stage B under
       `b_scan` (lines 296 and 307) and by the CSI word in CSI_FETCH (line 359). The mutant leaves the write
       port and the contents alone, so a read of carrier 3 returns the same word with or without it. The extra
       reads change only the macro's read pins, and its output in cycles that follow no read of carrier 3,
       where no user takes it.
   * - 6
     - `crs_detector.sv` line 631, the final-step condition inverted in the load of `pass_first`, so that the
       register loads in every cycle with `hypothesis` at 0 except the final step
     - `pass_first` is read only when a CRS7 job ends (`verifier.sv` lines 772 and 775). Such a job passes FINAL
       with `hypothesis` at 0 for steps 0 to 11 and then with `hypothesis` at 1 (`crs_detector.sv` lines 159 and
       249 to 252), and `hypothesis` stays 1 through REPORT and the cycle of `done`. The mutant's last load is thus
       at step 10 of the first hypothesis. `threshold_energy` is complete after step 9 (lines 591 to 600), `metric`
       after step 2 (lines 587 to 602) and `final_kept` is fixed for the job, so `final_pass` has the same value at
       steps 10 and 11. Other jobs make the mutant load other values, but their ends do not read `pass_first`.
   * - 12
     - `history_writer.sv` line 157, bit 21 of the reset value of `ws_time` inverted (of one carrier)
     - `ws_time[C]` is read only for `occ_time` (`verifier.sv` line 779), when a CRS7 or CSI10 job of carrier
       C ends. The job's candidate comes from a pass of carrier C after the core reset, since the reset clears
       the slots (`verifier.sv` line 239). The scheduler runs passes only for a carrier with `started`
       (`pass_scheduler.sv` line 91), which the reset clears (line 188) and only a window start sets (line
       237). The history writer writes `ws_time[C]` (`history_writer.sv` line 172) at the edge at which it
       raises `window_start[C]` (line 166), under the same condition, so the reset value is replaced before
       any read.
   * - 30
     - `sss_detector.sv` line 66, bit 1 of the write count stuck at 0 in its compare with 60
     - The count restarts at 0 when an SSS job starts (line 101) and rises with each Z write (line 110). A job
       writes Z(0) to Z(60), which is 61 writes (`write_pending`, lines 331 to 337), so the compare sees
       counts 0 to 60 only. 60 matches as before, and 62, the only other count that reads as 60 with bit 1 at
       0, is never compared. A core reset clears `write_pending` (line 332), and no write follows until the
       next job restarts the count.
   * - 98 (control)
     - `correlator.sv` line 43, the correlator's gate enable held at 1
     - The gate is open in every pass read and for 17 cycles after the last (lines 34 to 43), and the last
       load of a gated value, into `metric`, comes 14 cycles after the last read. The gated registers either
       load only under free-clock enables that are true only inside that time (`correlator_lane.sv` lines 93,
       238 and 251), or restart from zero in every cycle without a step (line 90, and the window energy in
       `correlator.sv` line 208), or are read only through these and through `energy_kept` (line 212), whose
       enable is also true only inside that time. These are the delay line, the broadcast, the products, the
       antenna select, the squares and their sums. With the gate always open they load other values only where
       the gate was closed, and each is loaded again from the free clock's registers and the sample bus after
       the next pass opens the gate and before a step or an enable reads it. The enable costs power alone.

We checked these arguments with a port comparison (scripts/port_compare.py, `make port-compare` at commit 94b2753,
12 minutes). It runs the twelve runs of the final drop's bench on the final drop's RTL and on a copy with one
survivor written into its source, in the simulator with the DUT in two states from the start values of seeds 1, 2
and 3, and compares `rpt_valid`, `rpt_data`, `scan_out` and `irq` at every `clk` edge and `apb_prdata`,
`apb_pready`, `apb_pslverr` and `irq` at every `pclk` edge. The copies of mutants 2, 6, 12, 30 and 98 gave the same
ports as the RTL in all 36 runs each. The copy of mutant 12 inverts bit 21 of the reset value for all four
carriers. The comparison shows only the bench's stimulus from three starts, and the arguments above cover the rest.

`make port-compare-broken` runs the comparison on mutant 91 in the apb,csi_rescan run. Mutant 91 holds at 1 the
term `!scan_restart` in the load of `fetch_live` in the verifier (`verifier.sv` line 498), so that a scan that
starts again still passes on the slot it read in the restart cycle. From all three starts the ports differ (the
first difference is a report that leaves 9 `clk` cycles early, in the first window from starts 2 and 3 and in
the second from start 1), and the bench fails with one or two of carrier 1's type 4 reports missing and
CSI_COUNT rising by 2 or 1 instead of 3. The comparison thus tells a mutant that changes the ports from one that
does not.

The csi_rescan case (section Final drop runs) meets the scan's read through a restart that it causes itself, so
neither the start values nor the length of the apb run before it decide whether the read is met. We ran the
apb,csi_rescan run on the RTL and on the copy with mutant 91 in the simulator from seeds 1 to 6, in Verilator
from seeds 1 to 4 (seed 1 gives the start values of the sign-off's runs), and in the simulator on a copy of the
bench whose `pclk` starts 0 to 0.85 ns later in steps of 0.1 ns. The RTL passed and the copy failed in every
run. That last copy of the bench is not kept in the repository.

The first full flow was signed off on a routed base without scan chains, on the RTL before the SRAM clock gates.
Its function and netlist checks come from run r9 and its layout checks from run r18 of *R04: derived outline
and the first flow to GDS*:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Setup, hold
     - pass, worst setup +24.6 ps (SS), worst hold +2.3 ps (shift mode, FF)
   * - Clocks, electrical
     - pass, clock slew 23.6 ps at TT
   * - SDC, constrained, exceptions, corners, parasitics
     - pass
   * - Power
     - 109.2 mW on the workload run at SS
   * - Routing, LVS
     - pass, no router violation, no open or short
   * - DRC
     - pass. The deck ran on 80 of the die's 400 windows, and its markers lie only in rules that stock blocks
       break too.
   * - Gate simulation, equivalence, size
     - pass. All twelve runs pass on the synthesized and the final netlist, and the final netlist is proved
       equal to the synthesized one. Against the RTL its outputs, clocks, resets, macro inputs and 13,143 of
       13,913 register next states are proved, and 64 random runs of 20,000 cycles show no difference.
   * - Static IR drop
     - open, 16.2% on VDD and 15.7% on VSS against 3%, at the history banks
   * - Structure
     - open, the scan ports were constant or unread before stitching. `apb_pwdata[31:24]` are unread, since no
       register uses them.
   * - Crossings
     - open on one entry. The entry for `presetn` in shift mode finds no crossing that the reset entry has not
       already taken. The configuration crossings and the reset synchronizers pass.
   * - Record
     - open, since it is written only once a whole run passes

The SRAM clock gates, the snapshot read and the grid rework then lowered the drop (*R05: static IR drop at the
SRAMs*). The whole sign-off run of the frozen base with stitched chains (*R06: whole sign-off of the frozen
base*, layout of commit ce913c5) passes 27 checks: setup +45.6 ps (func, SS), hold +5.2 ps (shift, SS) and
+10.1 ps (func, FF), structure, crossings, clocks, electrical, power (40.1 mW), routing, DRC, LVS, gate
simulation, equivalence, bench, coverage and mutants. Static IR drop on VSS (3.23% against 3%, in the east
cluster) was its one open item, and the grid change of *R08: VSS drop in the east cluster* brought the drop to
2.13% on VDD and 2.12% on VSS.

The whole sign-off run R09 of the base on the outline of R07 and the grid of R08 passed 27 checks, among them
static IR drop (2.13% on VDD, 2.12% on VSS), DRC, LVS, gate simulation, equivalence, power (40.7 mW) and setup
(+42.5 ps at SS). It failed the slack check on hold: -34.0 ps in shift mode at SS (-22.0 ps at TT, -16.8 ps at
FF) from `scan_in[4]` to the first flip-flop of chain 4, a `pclk` register of the status crossing, and -1.0 ps
in functional mode at FF on a write-data input of history bank 15. The ECO stage added to the flow after R09
inserted 49 delay cells on a copy of R09's layout, and the slack check alone then passed (hold +6.4 ps, setup
+42.5 ps). The whole run has not been repeated with the ECO stage, and the final drop has no whole sign-off run
yet, so the block is not signed off.

Flat timing across a hierarchy is not needed while the block is flat.
