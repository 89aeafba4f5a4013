# Reinosa-TMB

Reinosa-TMB is the ATS translation miss buffer of a 400G SmartNIC transmit
path. Transmit requests whose buffer address missed the address translation
cache park here, in four slot banks of 46 slots each, while a translation
partition fetches their page over PCIe ATS. They then leave on a 512-bit
egress stream to the DMA engine, in queue order, with the physical address
in place of the virtual one. The design is built on ASAP7 at 1.175 GHz as
three hardened levels: `tmb_bank` (used four times), `tmb_xlat` and
`tmb_top`.

![Placed top: four banks, the translation partition in the east column and the stream strip along the south edge](doc/images/tmb_top_place.png)

## State

Nothing is signed off. Every level is built from committed files through
detailed routing, a timing ECO on the routed database, GDS and views. The
RTL is frozen at the commit named in the specification (RTL freeze). The
table gives the requirements' targets against what has been measured, with
the run that measured it (run ids are rows of `runs/runs.csv`; sign-off
figures are in `runs/signoff.rst`).

| target | required | measured | run |
|---|---|---|---|
| clk_core, bank | 0.851 ns at SS with 5% OCV | sign-off setup +4.3 ps, hold +7.2 ps over both modes and three corners (flow's extraction +0.1 ps); scheduler loop +33.3 ps; power 55.5 mW on the workload | sign-off S1, r75 |
| clk_core, translation partition | 0.851 ns | +30.7 ps routed after the ECO; fast hold +8.6 ps | r76 |
| clk_pcie, translation partition | 1.0 ns | met (within the +30.7 ps worst slack of both clocks) | r76 |
| clk_core, top | 0.851 ns | -2.0 ps (total -2.6 ps) after the ECO with the partitions as views, fast hold +7.7 ps, no router violation, GDS written; flat across the levels -155.4 ps setup, -22.4 ps hold | r80, flat F1 |
| egress throughput | 601 Gb/s | 601.2 Gb/s | bench, +test=workload |
| completion to first egress beat | 16 clk_core cycles | 15 | bench, +test=latency |
| coverage | 90% of lines and branches | top 100% / 99.77%, bank 100% / 100%, translation partition 100% / 99.49% | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutant check on the top |
| SLVT share | at most 28% of cells | 0% at every level and over the chip (366,702 cells) | own check, r75, r76, r80 |
| starting utilization | 62% bank, 60% xlat | 61.3%, 59.2% | r75, r76 |
| top channels | at most 12 um | 10.8 um between partitions, 2.16 um to the strip | own check, r80 |
| clock arrival across levels | 25 ps (own limit) | 79.4 ps slow, 59.4 ps fast (open) | own check, r80 |
| scan chains | one domain, at most 2,500 flops | 61 chains, at most 2,220 flops | r75, r76, r80 |
| static IR drop | 0.5% per partition, 2.0% top | bank 0.64% on VSS (open), VDD within; others not yet measured | sign-off S1 |
| proposed outline | near 3:2 | 490.32 x 326.16 um, 1.503, 159,923 um2 | specification, Proposed outline |

Every level reaches GDS with no router violation. The partitions have
positive slack at both corners in the flow's extraction, and the top misses
setup by 2.0 ps after its ECO. The bank's whole sign-off run (S1,
`runs/signoff.rst`) measured every check: all pass except the static drop on
VSS and the bank's own mutant draw, and rows of `signoff/pending` that the
run found passing were removed after it. The whole runs of the translation
partition and the top, flat timing across the levels, and the balance of
clock arrival between the levels are open. Open items stand in
`signoff/pending`, each with its reason, among them the ECO revision, which
is not built, and a reference model that is transaction-level rather than
cycle-exact. Figures come from builds of commit bca0743 and the runs named.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the
  proposed outline.
- `doc/interface.rst`: ports, registers, message formats and outcomes.
- `doc/design_review.rst`: the review of the plan and what answers each case.
- `doc/constraints.rst`: the constraints by mode and the partition budgets.
- `doc/integration.rst`: notes for chip integration.
- `model/findings.rst`: what the protocol models check and found.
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
- `make handoff`: the hand-off views of each level under `build/handoff/`
  (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC of each mode).
- `make signoff`: builds every level, runs the sign-off command on each,
  partitions first, then the project's own checks (floorplan and scan
  targets, four-state reset, scan shift, SLVT share, channels, clock
  arrival across levels, flat timing). It fails unless every run ends in
  SIGNOFF PASS and every own check passes.

## Test

    make ci

This is what continuous integration runs (`.ci/run`): every level through
detailed routing, the ECO, GDS and views; the floorplan, scan and pin
checks; equivalence of each level's last netlist with its RTL; the sign-off
command's lock, design, bench and coverage checks at every level, its
mutant check on the top, its constraint checks on each final DEF, and its
placement, macro and grid checks on each level. Router opens and violations,
and negative slack in the flow's extracted report, fail unless
`signoff/pending` lists them.
