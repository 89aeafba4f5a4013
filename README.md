# Reinosa-TMB

Reinosa-TMB is the ATS translation miss buffer of a 400G SmartNIC transmit
path. Transmit requests whose buffer address missed the address translation
cache park here, in four slot banks of 46 slots each, while a translation
partition fetches their page over PCIe ATS. They then leave on a 512-bit
egress stream to the DMA engine, in queue order, with the physical address
in place of the virtual one. The design is built on ASAP7 at 1.175 GHz as
three hardened levels: `tmb_bank` (used four times), `tmb_xlat` and
`tmb_top`.

![Placed top of r123: four banks, the translation partition in the east column and the stream strip along the south edge](doc/images/tmb_top_place.png)

## State

Two levels are signed off: `tmb_bank` passed its whole sign-off run S18
on its layout rebuilt from the committed files (r107's layout, with S10's
and S15's figures), and `tmb_xlat` passed S19 on r112, the translation
partition with mended tag timers (SIGNOFF PASS, figures recorded). The
mend stops a tag's timer while a completion of it waits in the `clk_pcie`
side's input stage, so a completion taken within three tick lengths is
always used, and holds the tags that the core still holds for two phases
after a `clk_pcie` reset, so no tag is reused while the host may still
answer (`runs/tmb_xlat_tags.rst`). The testbench has a case for each that
fails on the frozen RTL. The project's floorplan check misses one target
on r112, a scan enable net of 65 loads against 64 (listed as pending): a
placement step that splits such nets passes the check, but every top built
on the split partition stalled in detailed routing (r120, r121), so it is
not in the flow.

The top, r123, is built on those partitions with a new supply grid
(`runs/tmb_top_ir.rst`): M7 straps in VSS and VDD pairs astride each
bank's middle line, 2.0 um M8 and M9 pairs every 6.25 um, and the bump
columns moved so that no bank's middle line is more than 17 um from a bump
column of either rail. With each partition's power from its own sign-off
run, the grid's static drop is 1.84% on VDD and 1.62% on VSS against the
top's 2.0% (r113's grid: 3.13% and 3.40%). The flow ends at +0.3 ps of setup and
+6.4 / +4.2 ps of hold with a clean route (`runs/tmb_top_r123.rst`).
The top's whole sign-off run S20 passes 26 checks, slack among them
(+9.9 ps setup, +1.3 ps hold at the fast corner), drc, lvs and the
mutant draw; it failed its drop and levels checks only on their pending
rows, which are now removed, and reads one pin over the slew limit
(335.3 ps against 320 ps), which is listed. So the top is not signed off.
Flat timing across the levels (F7) misses hold on the top's ports by up to
15.6 ps at the fast corner, where the top's own run reads +1.3 ps; the
clock arrival across the levels spreads 76.7 ps (open, as on r113).
The ECO revision's bank is signed off (S13, r110 on r107's frozen bank);
its top, r123's
layout with the ECO bank, passes the slack and ir checks and has the frozen
top's one slew pin; it has had no whole run. Release 1.0 has not been made.

The table gives the requirements' targets against what has been measured,
with the run that measured it (run ids are rows of `runs/runs.csv`; sign-off
runs are in `runs/signoff.rst`, flat runs in `runs/flat_timing.rst`).

| target | required | measured | run |
|---|---|---|---|
| clk_core, bank | 0.851 ns at SS with 5% OCV | sign-off +6.7 ps setup, +8.5 ps hold, SIGNOFF PASS; flow extraction +9.5 ps | S18 (as S10 and S15), r107 rebuilt |
| clk_core and clk_pcie, translation partition | 0.851 ns, 1.0 ns | sign-off +46.7 ps setup, +7.4 ps hold, SIGNOFF PASS; flow extraction +46.2 ps | S19 (as S14), r112 |
| clk_core and clk_pcie, top | 0.851 ns, 1.0 ns | sign-off +9.9 ps setup, +1.3 ps hold (FF), both modes; one pin over the slew limit (335.3 ps against 320 ps, open); flow extraction +0.3 ps, +6.4 / +4.2 ps hold, 0 router violations | S20, r123 |
| flat timing across the levels | met | setup +11.7 ps; hold misses on the top's ports, -7.5 ps slow and -15.6 ps fast, where the top's own run reads +1.3 ps (open; F6 on r113 passed) | F7 on r123 |
| egress throughput | 601 Gb/s | 601.2 Gb/s in Verilator, which runs clk_core at 0.852 ns for 0.851; the four-state simulator gives 600.73 to 600.84 Gb/s; traffic of 32 queues over the 256, each sending from one page for about sixteen requests, one to four beats and then one beat a request, host answering in 80 to 88 clk_pcie cycles, `egr_ready` always high; banks 0 to 3 carry 27.8%, 21.6%, 31.4% and 19.1% of the beats, so no bank is near the slots' bound of about a third (specification, Payload port and bandwidth, for the bounds on other traffic) | S18, S19, S20 bench, +test=workload |
| completion to first egress beat | 16 clk_core cycles | 15 | S18, S19, S20 bench, +test=latency |
| coverage | 90% of lines and branches | every level passes the sign-off coverage check | S18, S19, S20 |
| mutants | 26 of 30, 14 of 20 | every level's draw passes (survivors listed in `runs/mutant_cases.rst`) | S18, S19, S20 |
| SLVT share | at most 28% of cells | 0% at every level (LVT only) | own check on r123 |
| starting utilization | 62% bank, 60% xlat | 61.5%, 59.5% | r107 rebuilt, r112 |
| top channels | at most 12 um | 15 channels and edges within the limit | own check on r123 |
| clock arrival across levels | 25 ps (own limit) | 76.7 ps slow, 50.8 ps fast on r123 (open; r113 64.4 and 45.7 ps) | own check on r123 |
| scan chains | one domain, at most 2,500 flops | 61 chains, at most 2,220 flops; the translation partition misses the scan enable fanout of 64 by one load (open) | floorplan check, r107, r112, r123 |
| static IR drop | 0.5% per partition, 2.0% top | bank 0.49% VDD, 0.36% VSS; translation partition 0.29% VDD, 0.22% VSS; top 1.84% VDD, 1.62% VSS with the banks at 55.3 mW and the translation partition at 15.1 mW from their own runs | S18, S19, S20 |
| proposed outline | 159,900 to 159,950 um2 | 490.32 x 326.16 um, 159,923 um2 | specification, Proposed outline |
| ECO revision | 150 gates, loop met, equivalent | on r107's bank: 148 gates as counted, loop +18.7 ps (+26.5 ps on sign-off parasitics), setup +2.5 ps, sign-off +6.6 ps setup and +8.5 ps hold, equivalent, SIGNOFF PASS at the bank (S13); its top on r123 passes the slack and ir checks (1.84% VDD, 1.62% VSS) and has the frozen top's one slew pin, no whole run (open) | r110, S13, r123 (partial run) |

![Routed top of r123](doc/images/tmb_top_final.png)

What this work changed:

- The top's supply grid (above and `runs/tmb_top_ir.rst`). On r113's grid
  the drop with the partitions' power was 3.13% on VDD and 3.40% on VSS.
  `scripts/power_sources.py` follows the new pitches and bump sites.
- The scan enable split was tried again with the top built from an empty
  folder and taken back again: the last records had put the routing stall
  of the tops on the split partition down to a used build folder, but it
  came back from an empty one (r121).
- The bank and the translation partition were judged whole again (S18,
  S19) in a working copy with the locked files beside it, so that the
  top's run finds their runs on the same GDS.

Every open item stands in `signoff/pending` with its reason. Known
weaknesses: with egress stalls longer than seven tick lengths (a short
timeout scale), invalidations waiting for their clear hold `ats_rx_ready`
low for longer than the host's answer time, so a tag can be released and
reused before its old answer is taken, which is then used for the new
request (`+test=faults +seed=3`, not among the listed runs; the interface
bounds the host without counting the time in which the block refuses
`ats_rx_`); the ECO revision's testbench checks live in the shared
testbench under `+eco`, not as a patch in `eco/`; the ECO script's setup
margin is +2.5 ps; the bank's VDD drop (0.49%, 0.497% in the ECO revision)
is close to its 0.5% limit; survivors of the mutant draws are listed in
`runs/mutant_cases.rst`; the throughput figure rests on the simulator's
rounding of the clock period; the partitions' GDS files carry the date they
were written, so a rebuilt GDS is not the one that their whole runs
judged; the top's routing depends on small changes upstream (pairs of nets
on one M7 track over the lower banks, which stalled every top on the split
translation partition); the top's last fixes list the nets over their slew
target once, before repairing, so a net that the repair makes slower stays
over it (the one slew pin of r123); the top's hold margin at the fast
corner is +1.3 ps at sign-off. Layout figures come from the runs named in
the table: r107 for the bank (rebuilt from the committed files with the
same figures), r112 for the translation partition and r123 for the top,
built from an empty build folder with this commit's layout files; sign-off
figures come from S18, S19 and S20 and from the partial run of the ECO
revision's top named in `runs/signoff.rst`; records are from the commit
that carries this README.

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
core count). CI on the landing of r113's flow passed in 107 minutes. On
this machine the top of r123 took 21 minutes to route and about 90 minutes for
its routed ECO and last fixes, so we expect CI to take about two and a half
hours. The 30-minute aim is not met.
