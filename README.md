# Reinosa-TMB

Reinosa-TMB is the ATS translation miss buffer of a 400G SmartNIC transmit
path. Transmit requests whose buffer address missed the address translation
cache park here, in four slot banks of 46 slots each, while a translation
partition fetches their page over PCIe ATS. They then leave on a 512-bit
egress stream to the DMA engine, in queue order, with the physical address
in place of the virtual one. The design is built on ASAP7 at 1.175 GHz as
three hardened levels: `tmb_bank` (used four times), `tmb_xlat` and
`tmb_top`.

![Placed top of r132 (r131's placement): four banks, the translation partition in the east column and the stream strip along the south edge](doc/images/tmb_top_place.png)

## State

Every level of the frozen revision is signed off. `tmb_bank` passed its
whole run S23 on the RTL of the mended tag record (r107's layout, rebuilt
from the committed files, with S15's and S18's figures), `tmb_xlat` passed
S21 on r130 and `tmb_top` passed S24 on r132, each with SIGNOFF PASS and its
figures recorded (`runs/signoff.rst`).

In r130 the translation partition's tag lifetimes count only `clk_pcie`
cycles in which `ats_rx_ready` is high, and a completion is judged by its
tag's state in the cycle in which it is taken on `ats_rx_`, so an answer
that the host holds behind refused messages is used for its own request or
dropped, never taken for a later request of its tag
(`runs/tmb_xlat_tags.rst`). The interface's Completion timeout states the
host's answer time in those cycles. The testbench's listed faults run
(`+test=faults +seed=3`) fails on the RTL before this mend and passes on it.

The top, r132, is r131 (the top on r130, with r123's flow and grid) with
one more section in its last fixes: the OA331 that joins the upper banks'
ready signals with `u_ingress.bank_valid[2]` moves from the strip between
the banks to its load in the south strip, so the path to the ingress clock
gates' enables no longer climbs over bank 1 and back
(`runs/tmb_top_r131.rst`). S22, a partial run on r131, had read -3.9 ps of
setup on the west gate's enable; S24 reads +7.4 ps of setup and +4.9 ps of
hold on r132.

Three project checks stay open, each listed in `signoff/pending`: flat
timing across the levels (F9) misses hold on the top's `egr_data` outputs by
up to 19.0 ps at the fast corner, where the top's own run reads +4.9 ps;
the clock arrival across the levels spreads 69.3 ps at SS and 51.5 ps at FF
against our own 25 ps; and the translation partition's scan enable tree has
one net of 65 loads against 64.

The ECO revision's bank passed its whole run again on this RTL (S25, as
S13). Its top, r132's layout with that bank, passes every check of its whole
run S26 that runs, but the sign-off command cannot judge its frozen check:
the ECO leaves the top's own layout unchanged, and the command refuses to
compare a layout with itself. That check and the goals that read its
figures are listed as `tool:` rows, and a byte comparison of the ECO top's
LEF and netlist with the frozen top's stands in, so the ECO revision is not
signed off. Flat timing across its levels (F10) passes. `make handoff`
collected both revisions' 85 files from commit c28d66d, whose build folders
held these layouts, with every stage up to date. Release 1.0 has not been
made.

The table gives the requirements' targets against what has been measured,
with the run that measured it (run ids are rows of `runs/runs.csv`; sign-off
runs are in `runs/signoff.rst`, flat runs in `runs/flat_timing.rst`).

| target | required | measured | run |
|---|---|---|---|
| clk_core, bank | 0.851 ns at SS with 5% OCV | sign-off +6.7 ps setup, +8.5 ps hold, SIGNOFF PASS; flow extraction +9.5 ps | S23 (as S10, S15 and S18), r107 rebuilt |
| clk_core and clk_pcie, translation partition | 0.851 ns, 1.0 ns | sign-off +52.5 ps setup, +4.1 ps hold, SIGNOFF PASS; flow extraction +53.0 ps | S21, r130 |
| clk_core and clk_pcie, top | 0.851 ns, 1.0 ns | sign-off +7.4 ps setup, +4.9 ps hold (FF), SIGNOFF PASS; flow extraction +5.1 ps, +6.3 / +5.7 ps hold, 0 router violations | S24, r132 |
| flat timing across the levels | met | setup +17.5 ps at SS; hold misses on the top's `egr_data` ports by up to 19.0 ps at the fast corner, where the top's own run reads +4.9 ps (open; F8 on r131 read -19.8 ps); the ECO revision's levels on the same top pass (+4.9 ps), where the budget counts from a top register | F9, F10 on r132 |
| egress throughput | 601 Gb/s | 601.2 Gb/s in Verilator, which runs clk_core at 0.852 ns for 0.851; the four-state simulator gives 600.73 to 600.84 Gb/s; traffic of 32 queues over the 256, each sending from one page for about sixteen requests, one to four beats and then one beat a request, host answering in 80 to 88 clk_pcie cycles, `egr_ready` always high; banks 0 to 3 carry 27.8%, 21.6%, 31.4% and 19.1% of the beats, so no bank is near the slots' bound of about a third (specification, Payload port and bandwidth, for the bounds on other traffic) | S21 bench, +test=workload |
| completion to first egress beat | 16 clk_core cycles | 15 | S21 bench, +test=latency |
| coverage | 90% of lines and branches | every level's coverage check passes on this RTL | S23, S21, S24 |
| mutants | 26 of 30, 14 of 20 | bank 30 of 30 and 17 of 20, translation partition and top pass (the top 28 of 30 and 20 of 20); survivors listed in `runs/mutant_cases.rst` | S23, S21, S24 |
| SLVT share | at most 28% of cells | 0% at every level (LVT only) | own check on r132 |
| starting utilization | 62% bank, 60% xlat | 61.5%, 59.3% | r107 rebuilt, r130 |
| top channels | at most 12 um | 15 channels and edges within the limit | own check on r132 |
| clock arrival across levels | 25 ps (own limit) | 69.3 ps slow, 51.5 ps fast on r132 (open; r123 76.7 and 50.8 ps) | own check on r132 |
| scan chains | one domain, at most 2,500 flops | 61 chains, at most 2,220 flops; the translation partition misses the scan enable fanout of 64 by one load (open) | floorplan check, r107, r130, r132 |
| static IR drop | 0.5% per partition, 2.0% top | bank 0.49% VDD, 0.36% VSS; translation partition 0.31% VDD, 0.24% VSS; top 1.84% VDD, 1.62% VSS with the banks at 55.3 mW and the translation partition at 15.4 mW from their own runs | S23, S21, S24 |
| proposed outline | 159,900 to 159,950 um2 | 490.32 x 326.16 um, 159,923 um2 | specification, Proposed outline |
| ECO revision | 150 gates, loop met, equivalent | on r107's bank: 148 gates as counted, loop +18.7 ps (+26.5 ps on sign-off parasitics), setup +2.5 ps, sign-off +6.6 ps setup and +8.5 ps hold, equivalent, SIGNOFF PASS at the bank (S13, S25); its top on r132 passes every check that runs (S26) but frozen and goals, which the sign-off command cannot judge there (`tool:` rows, open) | r110, S25, S26 |

![Routed top of r132](doc/images/tmb_top_final.png)

What this work changed:

- The translation partition's tag record (above), laid out as r130 after
  two earlier versions (r124, r128; record of the tag timers).
- The scan stitch pairs the stages of bus-wide synchronizers, whose names
  the database escapes; on the first mended partition two chains had ended
  on a synchronizer's first stage, which the crossings check failed.
- The top's last fixes list the nets over their slew target a second time
  after repairing and repair what is left in a second pass, and move the
  ingress clock gates' enable gate to its load (r132).
- The bank was judged whole again on the mended RTL (S23), the top whole on
  r132 (S24), and flat timing ran on the three whole runs (F9).
- The specification states the slots' bound on throughput beside the macro
  port's and the translation partition's.

Every open item stands in `signoff/pending` with its reason. Known weaknesses:

- The translation core loses an entry when a lookup allocates it in the
  cycle in which an invalidation covering its key is decided (the entry is
  made stale with no request sent, and nothing frees it until a reset;
  `+test=faults +seed=7` fails on it, not among the listed runs).
- Mutants 25 and 108 of the translation partition's draw survive (a case
  catches mutant 25 written for every tag, not the sign-off command's
  single-tag form); 103 changes no port, by the argument in
  `runs/mutant_cases.rst`, and 111 was not traced.
- After a timeout scale is taken while `ats_rx_ready` is low, a tick pending
  from the old scale can count for the first tag sent, so its timeout can
  come after about two tick lengths of the new scale (the scale is meant to
  be written once after reset; no case covers it).
- The tick chain's movement only in cycles with `ats_rx_ready` high is not
  seen at the ports by any listed run.
- The translation partition's hold margin at the fast corner is +4.1 ps at
  sign-off (S21), within the 4 to 6 ps by which flat timing can read a
  block's hold worse.
- The last fixes find the enable gate that they move, its repeaters and
  its drivers by the instance names of this layout and stop if they
  differ, so a top placed or routed anew needs that section drawn again.
- The top's sign-off setup margin is +7.4 ps; its worst flow path is
  `egr_ready` into the egress main clock gate (+5.1 ps), and the sign-off
  command read r131's west gate enable 12.6 ps worse than the flow's
  extraction.
- The ECO revision's testbench checks live in the shared testbench under
  `+eco`, not as a patch in `eco/`.
- The ECO script's setup margin is +2.5 ps.
- The bank's VDD drop (0.49%, 0.497% in the ECO revision) is close to its
  0.5% limit.
- The throughput figure rests on the simulator's rounding of the clock
  period.
- The partitions' GDS files carry the date they were written, so a rebuilt
  GDS is not the one that their whole runs judged.
- The top's first detailed-routing pass stalls on M7 pairs over the lower
  banks on some placements (r131 took 66 minutes, r127 and r129 about 15)
  until the pair hook acts.
- The last fixes list the nets over their slew target twice and make no
  third listing.
- Flat timing counts the port budgets from the register whose clock comes
  nearest the mean arrival at both corners. Within the spread of clock
  arrival across the levels, that choice decides the `egr_data` hold: a
  bank register in F9 (-19.0 ps), a top register that shares the launching
  register's clock tree in F10 (+4.9 ps).
- The testbench repeats one eight-line sequence (request S parked at a
  stopped egress) in two cases.

Layout figures come from the runs named in the table: r107 for the bank
(rebuilt from the committed files with the same figures), r130 for the
translation partition and r132 for the top, built with this commit's layout
files (the top's flow, run again from the committed files in a clean folder,
gave r131's placement byte for byte; r132 is r131's routed ECO output
through this commit's last fixes); sign-off figures come from S23, S21 and
S24, and for the ECO revision S25 and S26, named in `runs/signoff.rst`; flat timing from F9 in
`runs/flat_timing.rst`; records are from the commit that carries this README.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the
  proposed outline.
- `doc/interface.rst`: ports, registers, message formats and outcomes.
- `doc/design_review.rst`: the review of the plan and what answers each case.
- `doc/constraints.rst`: the constraints by mode and the partition budgets.
- `doc/integration.rst`: notes for chip integration.
- `model/findings.rst`: what the protocol models check and found.
- `tb/README.rst`: the testbench, its transaction and cycle models and the
  delayed-RTL check.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. Synthesis, place and route, simulation and
equivalence run on the tools named in `tools/README.rst`, which also gives
their versions and which tool runs each step. OpenROAD-flow-scripts and the
ASAP7 kit come from the machine's installation; rumur (Debian package) runs
the protocol models with `make model`, outside CI.

## Build

- `make route`, `make gds`, `make views`: every level through routing and
  the routed ECO, its GDS, and its LEF, netlist, parasitics and a timing
  model for each corner.
- `make handoff`: the hand-off files of both revisions under
  `build/handoff/REVISION/LEVEL/` (routed database and DEF, GDS, netlist,
  LEF, Liberty and SPEF for each corner, SDC of each mode), the loop slack
  record and a manifest (integration notes, Hand-off files).
  `HANDOFF_REVISIONS=frozen` hands off the frozen revision alone.
- `make signoff`: builds every level, runs the sign-off command on each,
  partitions first, then the project's own checks (floorplan and scan
  targets, four-state reset, scan shift, SLVT share, channels, clock
  arrival across levels, flat timing). It fails unless every run ends in
  SIGNOFF PASS and every own check passes. The runs go one after another;
  from the measured runs we expect about 5.5 hours on this machine (the
  bank 100 minutes as S9, the translation partition about 80 minutes as
  S4, the top about 2 hours as S7, the own checks about 20 minutes), so a
  release run must start early in a session. The ECO revision's levels are
  not yet in it.
- `make loop-slack`: the bank's scheduler loop after each stage and on the
  sign-off run's extraction.
- `make eco-all` (`eco/eco.mk`): the ECO revision on a copy of the frozen
  bank, with `make eco-check` for its targets and `make equiv-eco`.

## Test

    make ci

This is what continuous integration runs (`.ci/run`): every level through
detailed routing, the ECO, GDS and views; the floorplan, scan and pin
checks; equivalence of each level's last netlist with its RTL; the sign-off
command's lock, design, bench and coverage checks at every level, its
mutant check on the top, its constraint checks on each final DEF (the early
run reads no pending list, so a check that it fails passes only where
`signoff/pending` names it for the level: `scripts/listed_failures.sh`), and its
placement, macro and grid checks on each level. Router opens and violations
fail unless `signoff/pending` lists the level's routing. Each setup and
hold figure of the flow's extracted report at either corner fails when it
is negative with no slack row for its item, or more than 3 ps worse than
the flow figure that its row gives (`scripts/slack_gate.sh`). A miss of the
floorplan check passes only where a `floorplan_check` row names it.

The parts run side by side (`CI_JOBS` recipes at once, each at a pinned
core count). CI on the landing of r131's flow (commit bacff39) passed in
173 minutes, most of it the top's route (66 minutes) and routed ECO; this
commit adds one section to the top's last fixes, so we expect about the
same. The 30-minute aim is not met.
