# Reinosa-TMB

Reinosa-TMB is the ATS translation miss buffer of a 400G SmartNIC transmit
path. Transmit requests whose buffer address missed the address translation
cache park here, in four slot banks of 46 slots each, while a translation
partition fetches their page over PCIe ATS. They then leave on a 512-bit
egress stream to the DMA engine, in queue order, with the physical address
in place of the virtual one. The design is built on ASAP7 at 1.175 GHz as
three hardened levels: `tmb_bank` (used four times), `tmb_xlat` and
`tmb_top`.

![Placed top of r113: four banks, the translation partition in the east column and the stream strip along the south edge](doc/images/tmb_top_place.png)

## State

Two levels are signed off: `tmb_bank` passed its whole sign-off run S15
on its layout rebuilt from the committed files (r107's layout, with S10's
figures), and `tmb_xlat` passed S14 on r112, the translation partition
with mended tag timers (SIGNOFF PASS, figures recorded). The mend stops a
tag's timer while a completion of it waits in the `clk_pcie` side's input
stage, so a completion taken within three tick lengths is always used, and
holds the tags that the core still holds for two phases after a `clk_pcie`
reset, so no tag is reused while the host may still answer
(`runs/tmb_xlat_tags.rst`). The testbench has a case for each that fails on
the frozen RTL. The project's floorplan check misses one target on r112, a
scan enable net of 65 loads against 64 (listed as pending).

The top, r113, is built on those partitions with r111's flow and a last
stage after the routed ECO, which buffers the reset pin into its
synchronizer and repairs the nets over a 290 ps slew target
(`runs/tmb_top_r113.rst`). The flow ends at +9.7 ps of setup and
+6.0 / +5.8 ps of hold with a clean route, and the sign-off command's
slack and electrical checks pass on it (+6.1 ps setup, +4.9 ps hold, no
pin over a limit). Flat timing across the levels passes on it (F6). Its
static drop, now judged with each partition's power
from its own sign-off run, fails: 3.13% on VDD and 3.40% on VSS against
the top's 2.0% (open). The top has had no whole run. The ECO revision's
bank is signed off (S13, r110 on r107's frozen bank); its top, r113's
layout with the ECO bank, passes the slack and electrical checks and fails
the same drop. Release 1.0 has not been made.

The table gives the requirements' targets against what has been measured,
with the run that measured it (run ids are rows of `runs/runs.csv`; sign-off
runs are in `runs/signoff.rst`, flat runs in `runs/flat_timing.rst`).

| target | required | measured | run |
|---|---|---|---|
| clk_core, bank | 0.851 ns at SS with 5% OCV | sign-off +6.7 ps setup, +8.5 ps hold, SIGNOFF PASS; flow extraction +9.5 ps | S15 (as S10), r107 rebuilt |
| clk_core and clk_pcie, translation partition | 0.851 ns, 1.0 ns | sign-off +46.7 ps setup, +7.4 ps hold, SIGNOFF PASS; flow extraction +46.2 ps | S14, r112 |
| clk_core and clk_pcie, top | 0.851 ns, 1.0 ns | sign-off slack check +6.1 ps setup, +4.9 ps hold in both modes, electrical check passes (partial runs); flow extraction +9.7 ps, +6.0 / +5.8 ps hold, 0 router violations | r113 |
| flat timing across the levels | met | setup +9.2 ps slow, hold +4.3 ps slow and +4.9 ps fast, both modes, FLAT TIMING PASS (r111: -28.3 ps) | F6 on r113 |
| egress throughput | 601 Gb/s | 601.2 Gb/s in Verilator, which runs clk_core at 0.852 ns for 0.851; the four-state simulator gives 600.73 to 600.84 Gb/s; traffic of 32 queues over the 256, each sending from one page for about sixteen requests, one to four beats and then one beat a request, host answering in 80 to 88 clk_pcie cycles, `egr_ready` always high (specification, Payload port and bandwidth, for the bound on other traffic) | S14, S15 bench, +test=workload |
| completion to first egress beat | 16 clk_core cycles | 15 | S14, S15 bench, +test=latency |
| coverage | 90% of lines and branches | both partitions pass the sign-off coverage check (S14, S15); the top passed it in r104 | S14, S15, r104 |
| mutants | 26 of 30, 14 of 20 | both partitions' draws pass (S14, S15); the top's draw over all modules passes (survivors listed in `runs/mutant_cases.rst`) | S14, S15, own run of the check |
| SLVT share | at most 28% of cells | 0% at every level (LVT only) | own check on r113 |
| starting utilization | 62% bank, 60% xlat | 61.5%, 59.5% | r107 rebuilt, r112 |
| top channels | at most 12 um | 15 channels and edges within the limit | own check on r113 |
| clock arrival across levels | 25 ps (own limit) | 64.4 ps slow, 45.7 ps fast on r113 (open; r111 66.5 and 47.4 ps) | own check on r113 |
| scan chains | one domain, at most 2,500 flops | 61 chains, at most 2,220 flops; the translation partition misses the scan enable fanout of 64 by one load (open) | floorplan check, r107, r112, r113 |
| static IR drop | 0.5% per partition, 2.0% top | bank 0.49% VDD, 0.36% VSS; translation partition 0.29% VDD, 0.22% VSS; top 3.13% VDD, 3.40% VSS with the banks at 55.3 mW and the translation partition at 15.1 mW from their own runs (open) | S15, S14, r113 (ir check alone) |
| proposed outline | 159,900 to 159,950 um2 | 490.32 x 326.16 um, 159,923 um2 | specification, Proposed outline |
| ECO revision | 150 gates, loop met, equivalent | on r107's bank: 148 gates as counted, loop +18.7 ps (+26.5 ps on sign-off parasitics), setup +2.5 ps, sign-off +6.6 ps setup and +8.5 ps hold, equivalent, SIGNOFF PASS at the bank (S13); its top on r113 passes the slack and electrical checks and fails the same drop as the frozen top, no whole run (open) | r110, S13, r113 |

![Routed top of r113](doc/images/tmb_top_final.png)

What this work changed:

- The translation partition's tag timers (above), with a bench case for
  each fault and the documents' tag rules (interface, Completion timeout;
  specification, tag record).
- The top's ECO stage ends with the last fixes: nets over the slew target
  are listed from the extracted database in one session and repaired in
  another, with every other net held, and the reset pin gets one more
  buffer into its synchronizer. On r113 the sign-off command's slack and
  electrical checks then pass, where they had read -3.5 ps of shift hold
  and three pins over the slew limit.
- The top's sign-off configurations state each partition's power from its
  own sign-off run, so the drop at the top is judged with the banks'
  current.
- CI's slack gate reads each of the flow's setup and hold figures against
  a row of its own (`scripts/slack_gate.sh`), and the top's global-route
  floor is -400 ps. Misses of the floorplan check pass only where a
  `floorplan_check` row names them (`scripts/listed_floorplan.sh`).
- The floorplan stage empties the stock flow's folder first: the top
  placed again in a used folder came out different (r118).
- A placement step that split scan enable nets over 64 loads passed the
  floorplan check on the translation partition (r114, r116). It was taken
  back when the tops built after it would not route, which turned out to
  come from the used build folder; it is to be tried again.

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
judged. Layout figures come from the runs named in the table: r107 for the
bank (rebuilt from the committed files with the same figures), r112 for the
translation partition and r113 for the top, which r118 rebuilt from an
empty build folder with this commit's files and matched stage for stage
(the same routed ECO, the same 25 nets over the slew target, +9.7 ps and
81,125 cells after the last fixes); sign-off figures
come from S14 and S15 and from the partial runs of r113 named in
`runs/signoff.rst`; records are from the commit that carries this README.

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
core count). CI on the landing of r111's flow passed in 108 minutes. On
this machine the top of r113 took about 17 minutes to route and an hour
for its routed ECO and last fixes, so we expect CI to take close to two
hours. The 30-minute aim is not met.
