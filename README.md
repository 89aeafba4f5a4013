# Reinosa-TMB

Reinosa-TMB is the ATS translation miss buffer of a 400G SmartNIC transmit
path. Transmit requests whose buffer address missed the address translation
cache park here, in four slot banks of 46 slots each, while a translation
partition fetches their page over PCIe ATS. They then leave on a 512-bit
egress stream to the DMA engine, in queue order, with the physical address
in place of the virtual one. The design is built on ASAP7 at 1.175 GHz as
three hardened levels: `tmb_bank` (used four times), `tmb_xlat` and
`tmb_top`.

![Placed top of r134: four banks, the translation partition in the east column and the stream strip along the south edge](doc/images/tmb_top_place.png)

## State

Every level of the frozen revision is signed off. `tmb_bank` passed its
whole run S29 (r107's layout, rebuilt from the committed files), `tmb_xlat`
passed S27 on r133 and `tmb_top` passed S30 on r134, each with SIGNOFF PASS
and its figures recorded (`runs/signoff.rst`).

The translation partition's tag lifetimes count only `clk_pcie` cycles in
which `ats_rx_ready` is high, a completion is judged by its tag's state in
the cycle in which it is taken on `ats_rx_`, and a tick drawn under one
timeout scale never counts under the next, so the timeout falls between
three and four tick lengths of the scale in force and no tag is released
before seven (`runs/tmb_xlat_tags.rst`, `runs/tmb_xlat_r133.rst`). An entry
allocated as an invalidation of its key is decided is written stale and
still sends its translation request, so its tag frees it. The testbench's
listed faults and invalidate runs hold a case for each.

The top, r134, is built on r133 with r132's flow, and its placement puts
the gate of the ingress clock gates' enables beside its load. The last
fixes' move of that gate, which r132 needed, is kept outside the build in
`flow/retired/tmb_top_enable_gate.tcl` and runs at commit 64f8e3e.

Two project checks stay open, each listed in `signoff/pending`: flat timing
across the levels (F11) misses hold on the top's `egr_data` outputs by up
to 22.6 ps at the fast corner, where the top's own run reads +3.5 ps, and
the clock arrival across the levels spreads 72.5 ps at SS and 53.0 ps at FF
against our own 25 ps. Both are worse on r134 than on r132 (19.0 ps and
69.3 / 51.5 ps), since the top's tree was built anew, and both need a new
top tree. The translation partition's scan enable tree keeps within 64
loads a net on r133. The egress rate of 601 Gb/s holds on the listed draw
of the workload's queues, not on every draw (a stated limit, known
weaknesses).

The ECO revision's bank passed its whole run again on this RTL (S31, as
S13 and S25). Its top, r134's layout with that bank, had a partial run
(S32): slack, electrical, ir and levels pass, and the sign-off command
still cannot judge its frozen check, since the ECO leaves the top's own
layout unchanged and the command refuses to compare a layout with itself.
That check and the goals that read its figures are listed as `tool:` rows,
and a byte comparison of the ECO top's LEF and netlist with the frozen
top's stands in, so the ECO revision is not signed off; its top had no
whole run on r134 (S26 on r132 had passed every check but those two).
Flat timing across its levels (F12) misses as the frozen revision's does.
`make handoff` built nothing and collected both revisions' 85 files from
commit c32dd81, whose build folders held these layouts, with every stage
up to date. Release 1.0 has not been made.

The table gives the requirements' targets against what has been measured,
with the run that measured it (run ids are rows of `runs/runs.csv`; sign-off
runs are in `runs/signoff.rst`, flat runs in `runs/flat_timing.rst`).

| target | required | measured | run |
|---|---|---|---|
| clk_core, bank | 0.851 ns at SS with 5% OCV | sign-off +6.7 ps setup, +8.5 ps hold, SIGNOFF PASS; flow extraction +9.5 ps | S29 (as S10 to S23), r107 rebuilt |
| clk_core and clk_pcie, translation partition | 0.851 ns, 1.0 ns | sign-off +32.9 ps setup, +7.1 ps hold, SIGNOFF PASS; flow extraction +31.9 ps | S27, r133 |
| clk_core and clk_pcie, top | 0.851 ns, 1.0 ns | sign-off +12.4 ps setup, +3.5 ps hold (FF), SIGNOFF PASS; flow extraction +5.9 ps, +6.3 / +5.9 ps hold, 0 router violations | S30, r134 |
| flat timing across the levels | met | setup +12.8 ps at SS; hold misses on the top's `egr_data` ports by up to 22.6 ps at the fast corner, where the top's own run reads +3.5 ps (open; F9 on r132 read -19.0 ps); the ECO revision's levels on the same top miss by 22.5 ps (F12) | F11, F12 on r134 |
| egress throughput | 601 Gb/s | 601.2 Gb/s on the listed draw of the workload run's queues in Verilator, which runs clk_core at 0.852 ns for 0.851 (the four-state simulator gives 600.73 to 600.84 Gb/s); traffic of 32 queues over the 256, each sending from one page for about sixteen requests, one to four beats and then one beat a request, host answering in 80 to 88 clk_pcie cycles, `egr_ready` always high; banks 0 to 3 carry 27.8%, 21.6%, 31.4% and 19.1% of the beats. Over twelve draws of the queues 595.4 to 601.6 Gb/s, four of them at 601 Gb/s or more, since a bank that carries a quarter to a third of the one-beat requests fills its slots at times (a stated limit: specification, Payload port and bandwidth) | S27 bench, +test=workload; seeds 1 to 12 on r133's RTL |
| completion to first egress beat | 16 clk_core cycles | 15 | S27 bench, +test=latency |
| coverage | 90% of lines and branches | every level's coverage check passes on this RTL | S29, S27, S30 |
| mutants | 26 of 30, 14 of 20 | bank 30 of 30 and 17 of 20, translation partition 27 of 30 and 18 of 20, top 28 of 30 and 20 of 20; survivors listed in `runs/mutant_cases.rst` | S29, S27, S30 |
| SLVT share | at most 28% of cells | 0% at every level (LVT only) | own check on r134 |
| starting utilization | 62% bank, 60% xlat | 61.5%, 60.3% | r107 rebuilt, r133 |
| top channels | at most 12 um | 15 channels and edges within the limit | own check on r134 |
| clock arrival across levels | 25 ps (own limit) | 72.5 ps slow, 53.0 ps fast on r134 (open; worse than r132's 69.3 and 51.5 ps) | own check on r134 |
| scan chains | one domain, at most 2,500 flops | 61 chains, at most 2,220 flops; scan enable at most 64 loads a net at every level | floorplan check, r107, r133, r134 |
| static IR drop | 0.5% per partition, 2.0% top | bank 0.49% VDD, 0.36% VSS; translation partition 0.33% VDD, 0.23% VSS; top 1.84% VDD, 1.62% VSS with the banks at 55.3 mW and the translation partition at 15.2 mW from their own runs | S29, S27, S30 |
| proposed outline | 159,900 to 159,950 um2 | 490.32 x 326.16 um, 159,923 um2 | specification, Proposed outline |
| ECO revision | 150 gates, loop met, equivalent | on r107's bank: 148 gates as counted, loop +18.7 ps (+26.5 ps on sign-off parasitics), setup +2.5 ps, sign-off +6.6 ps setup and +8.5 ps hold, equivalent, SIGNOFF PASS at the bank (S13, S25, S31); its top on r134 passes slack, electrical, ir and levels in a partial run (S32) but not frozen and goals, which the sign-off command cannot judge there (`tool:` rows, open) | r110, S31, S32 |

![Routed top of r134](doc/images/tmb_top_final.png)

Every open item stands in `signoff/pending` with its reason. Known weaknesses:

- Mutants 4, 14, 26, 103 and 108 of the translation partition's draw in
  S27 survive and have no case of their own: 14 (the scale taken in a
  `clk_pcie` reset only while every tag is idle) and 26 (an answered tag
  kept busy until it is sent again) were not traced to a port, and 103
  changes no port, by the argument in `runs/mutant_cases.rst`.
- The testbench catches an entry lost to an invalidation race only by its
  end effect (64 new keys must get 64 translation requests); no model
  checks that a lookup waits while an entry is free. The scale case hits
  the old tick twice a run at a fixed delay between the invalidation burst
  and the fall of `ats_rx_ready`, so a timing change could make it miss.
- The tick chain's movement only in cycles with `ats_rx_ready` high is not
  seen at the ports by any listed run.
- The top's hold margin at the fast corner is +3.5 ps at sign-off (S30,
  a scan input into bank 2), within the 4 to 6 ps by which flat timing can
  read a block's hold worse.
- The top's routed ECO holds for about 50 rounds on the egress main clock
  gate's enable from `egr_ready` before it closes it (r123, r131, r134).
- The required 601 Gb/s holds on the workload run's listed draw of its
  queues, and 4 of 12 draws reach it (595.4 to 601.6 Gb/s), since a bank
  that carries a quarter to a third of the one-beat requests fills its 46
  slots at times (specification, Payload port and bandwidth; record of
  slots and the egress goal).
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
  arrival across the levels, that choice decides the `egr_data` hold: on
  r132 a bank register in F9 (-19.0 ps) and a top register that shares the
  launching register's clock tree in F10 (+4.9 ps); on r134 a bank register
  in both revisions (F11 -22.6 ps, F12 -22.5 ps).
- The testbench repeats one eight-line sequence (request S parked at a
  stopped egress) in two cases.

Layout figures come from the runs named in the table: r107 for the bank
(rebuilt from the committed files with the same figures), r133 for the
translation partition and r134 for the top, in a build folder whose every
stage was up to date with the committed files of commit b23ac8a and of the
commit that carries this README;
sign-off figures come from S29, S27 and S30, and for the ECO revision
S31 and S32, named in `runs/signoff.rst`; flat timing from F11 and F12 in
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
core count). CI on commit 64f8e3e passed in 93 minutes (5,592 s). r134's
top routes clean in 20 minutes here and its routed ECO takes 54 rounds, so
we expect about the same. The 30-minute aim is not met.
