# Reinosa-TMB

Reinosa-TMB is the ATS translation miss buffer of a 400G SmartNIC transmit
path. Transmit requests whose buffer address missed the address translation
cache park here, in four slot banks of 46 slots each, while a translation
partition fetches their page over PCIe ATS. They then leave on a 512-bit
egress stream to the DMA engine, in queue order, with the physical address
in place of the virtual one. The design is built on ASAP7 at 1.175 GHz as
three hardened levels: `tmb_bank` (used four times), `tmb_xlat` and
`tmb_top`.

![Placed top of r111: four banks, the translation partition in the east column and the stream strip along the south edge](doc/images/tmb_top_place.png)

## State

Two levels are signed off: `tmb_bank` and `tmb_xlat` passed their whole
sign-off runs S10 and S11 (SIGNOFF PASS, figures recorded) on r107, built
from commit b0f15ab's flow, the bank with the RTL of commit a3155c4. The
top is open, but its layout has closed most of the way: the wires from the
partitions now have repeaters of their own along the bands of rows, and
the top legalizes its own edits to the nearest free sites (commit a350253,
`runs/tmb_top_crossings.rst`). On r111 the routed ECO ends at -6.1 ps of
setup at SS on one ingress clock-gate enable in the flow's extraction
(r108: -40.6 ps, with crossings leading), detailed routing takes 16
minutes instead of 90, and no crossing is among the worst paths. The
sign-off command's own checks on r111 (slack, electrical and ir, not a
whole run) read -24.2 ps of setup on three ends of that enable, -4.3 ps of
shift hold from `rst_pcie_n`, 8 pins over the slew limit on strip wires
and a static drop of 1.05% (r108: -91.3 ps, 837 pins over, mostly on the
scan enable tree). The top has had no whole run on r111. The ECO revision
is built on the current frozen bank as r110 (on r107), meets its targets
and is signed off at the bank (S13, SIGNOFF PASS, figures recorded). Its
top has had only the slack and electrical checks, which read the frozen
top's misses. Release 1.0 has not been made (`make signoff` has not been
run whole, and `make handoff` has not been run since r110).

The table gives the requirements' targets against what has been measured,
with the run that measured it (run ids are rows of `runs/runs.csv`; sign-off
runs are in `runs/signoff.rst`, flat runs in `runs/flat_timing.rst`).

| target | required | measured | run |
|---|---|---|---|
| clk_core, bank | 0.851 ns at SS with 5% OCV | sign-off +6.7 ps setup, +8.5 ps hold, SIGNOFF PASS; flow extraction +9.5 ps (r107) | S10, r107 |
| clk_core and clk_pcie, translation partition | 0.851 ns, 1.0 ns | sign-off +44.4 ps setup, +6.7 ps hold, SIGNOFF PASS; flow extraction +42.1 ps (r107) | S11, r107 |
| clk_core and clk_pcie, top | 0.851 ns, 1.0 ns | sign-off slack check -24.2 ps setup at SS on 3 endpoints (an ingress clock-gate enable) and -4.3 ps of shift hold at FF on `rst_pcie_n` (open); flow extraction after the routed ECO -6.1 ps (r108 -40.6 ps), +4.3 / +6.1 ps hold, 0 router violations; electrical: 8 pins over the slew limit on strip wires (r108: 837, mostly scan enable) (open) | r111 |
| flat timing across the levels | met | setup -28.3 ps slow on the top's ingress clock-gate enable, hold -11.8 ps fast on the top's chain outputs and -6.7 ps in shift from `rst_pcie_n`; no crossing misses (r108: -90.9 ps into bank0); the partitions pass inside (open) | F5 on r111 |
| egress throughput | 601 Gb/s | 601.2 Gb/s in Verilator, which runs clk_core at 0.852 ns for 0.851; the four-state simulator gives 600.73 to 600.84 Gb/s; traffic of 32 queues over the 256, each sending from one page for about sixteen requests, one to four beats and then one beat a request, host answering in 80 to 88 clk_pcie cycles, `egr_ready` always high (specification, Payload port and bandwidth, for the bound on other traffic) | S9 bench, +test=workload |
| completion to first egress beat | 16 clk_core cycles | 15 | S9 bench, +test=latency |
| coverage | 90% of lines and branches | both partitions pass the sign-off coverage check (S10, S11); the top passed it in r104 | S10, S11, r104 |
| mutants | 26 of 30, 14 of 20 | both partitions' draws pass (S10, S11); top 28 of 30, 19 of 20 in r104 | S10, S11, r104 |
| SLVT share | at most 28% of cells | 0% at every level (LVT only) | flow settings; own check on r81, r82, r84 |
| starting utilization | 62% bank, 60% xlat | 61.3%, 59.2% | r75, r76 |
| top channels | at most 12 um | 10.8 um between partitions, 2.16 um to the strip | own check, r84 (floorplan unchanged) |
| clock arrival across levels | 25 ps (own limit) | 66.5 ps slow, 47.4 ps fast on r111 (open; r108 50.6 and 16.2 ps) | own check on r111 |
| scan chains | one domain, at most 2,500 flops | 61 chains, at most 2,220 flops | floorplan check, r104 (partitions) and r111 (top) |
| static IR drop | 0.5% per partition, 2.0% top | bank 0.49% VDD, 0.36% VSS (S9); translation partition passes (S11); top 1.05% at most with the paired M8/M9 mesh (sign-off ir check on r111, not a whole run; r108 0.80% and 0.93%) | S9, S11, r111 |
| proposed outline | 159,900 to 159,950 um2 | 490.32 x 326.16 um, 159,923 um2 | specification, Proposed outline |
| ECO revision | 150 gates, loop met, equivalent | on r107's bank: 148 gates as counted, loop +18.7 ps (+26.5 ps on sign-off parasitics), setup +2.5 ps, sign-off +6.6 ps setup and +8.5 ps hold, equivalent, SIGNOFF PASS at the bank (S13); its top on r111 reads the frozen top's -24.2 ps and 8 slew pins in the slack and electrical checks, no whole run (open) | r110, S13, r111 |

![Routed top of r111](doc/images/tmb_top_final.png)

What else this work changed:

- The top's repair buffers take the band of rows that suits their whole
  repeater tree, after each placement repair; the channel's rows end at the
  translation partition. The wires from the partitions are then built anew:
  a trunk of repeaters along the band nearest the driver, a branch at each
  load, and one drop at the driver's x into the other band.
- The router's default legalizer moved about 900,000 um of the top's cells
  whenever one came over a held cell, which undid the bands; the top now
  legalizes its own edits to the nearest free sites. The partitions' clock
  pin buffers start outside their pins.
- The top's routed ECO repairs the scan enable tree for slew alone, with
  every other net held. The sign-off command's electrical check passed on
  r109, where r108 had 837 pins over the limit.
- The ECO patch takes slot 12 through the inverter that repair put before
  its pick, and places each credit gate from a trial build (`runs/eco.rst`).
  The ECO revision's design file runs every bench test with `+eco`.
- Flat timing (F4, F5) and the clock level check ran on r108 and r111.
  Both stay open: flat setup now misses only on the top's own ingress
  logic, and r111's clock levels are worse than r108's.
- Tried and dropped, with figures in the crossings record: bands chosen
  again after the tree stage's repair, the repeater trees with held cells,
  and trunks led along the channel to loads in the strip.

Every open item stands in `signoff/pending` with its reason. Known
weaknesses: the ECO revision's testbench checks live in the shared testbench
under `+eco`, not as a patch in `eco/`; the ECO script's wire costs were
set from trial builds on r107's bank, and its setup margin is +2.5 ps; the
bank's VDD drop (0.49%, 0.497% in the ECO revision) is close to its 0.5%
limit; two mutants of the top's draw and one control mutant survive
(`runs/mutant_cases.rst`); the throughput figure rests on the simulator's
rounding of the clock period; the flow's extraction has read the top's
long wires up to 50 ps faster than the sign-off command's (r108); the
partitions' GDS files carry the date they were written, so a rebuilt GDS
is not the one that their whole runs judged, and the top's levels check
cannot pass on a rebuild. Layout figures come from the runs
named in the table: r107 for the partitions (files of commit b0f15ab;
rebuilt from the files of commit 8674f0b, both give byte-identical routed
DEFs) and r111 for the top (files of commit a350253; later commits changed
only documents, records, the ECO revision's scripts and the stage script's
dry run); records are from the commit that carries this README. On r111
the top passes the floorplan check, equivalence of its routed netlist, the
early run and the sign-off command's placement, macros and grid checks,
which CI runs.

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
placement, macro and grid checks on each level. Router opens and violations,
and negative slack in the flow's extracted report, fail unless
`signoff/pending` lists them.

The parts run side by side (`CI_JOBS` recipes at once, each at a pinned
core count). The clean run of r104 took 98 minutes: the RTL checks and both
partitions had ended within 30 minutes and the mutant check took 27
minutes beside them, and the rest is the top's flow, whose first routing
pass stalls for about 45 minutes before the pair repair, and its routed
ECO. The top of r108 took longer beside the sign-off runs: its first
routing pass about 70 minutes, and its routed ECO over 40 minutes of
rounds, since the top's pins over their limits keep the repair going. The
30-minute aim is not met, and a step may now take three hours.
