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

Nothing is signed off. Every level is synthesized and placed at full size
from committed files. The two partitions also reach detailed routing with no
overflow and no router violation, but miss setup there (bank -94.0 ps,
translation partition -25.5 ps at the slow corner, r48 and r51) on input
ports that reach logic before a register. The top has no clock tree or
routing yet, no level has a GDS, and no whole sign-off run has been made. The table gives the requirements' targets
against what has been measured, with the run that measured it (run ids are
rows of `runs/runs.csv`; bench figures are from the sign-off command's bench
check on the RTL).

| target | required | measured | run |
|---|---|---|---|
| clk_core, bank | 0.851 ns at SS with OCV | -15.1 ps placed, ideal clocks (target -43 ps at placement); scheduler loop +29.1 ps; -94.0 ps after routing (r48) | r52 |
| clk_core, translation partition | 0.851 ns | +14.1 ps placed; -25.5 ps after routing (r51) | r53 |
| clk_pcie, translation partition | 1.0 ns | +139.1 ps placed | r53 |
| clk_core, top | 0.851 ns | +17.8 ps placed | r54 |
| egress throughput | 601 Gb/s | 601.2 Gb/s | bench, +test=workload |
| completion to first egress beat | 16 clk_core cycles | 15 | bench, +test=latency |
| SLVT share | at most 28% of cells | 0% (LVT only) | r52 to r54 |
| starting utilization | 62% bank, 60% xlat | 61.3%, 59.3% | r52, r53 |
| top channels | at most 12 um | 10.8 um as floorplanned (no own check yet) | r54 |
| scan chains | one domain, at most 2,500 flops | 61 chains, at most 2,220 flops | r52 to r54 |
| placed cells | about 300,000 | 314,867 (SLOTS 46, set by the egress goal) | r52 to r54 |
| static IR drop | 2.0% top, 0.5% per partition | not measured | |

The placement and bench figures come from a clean CI run of commit 2a47f8f (r52 to r54); routed figures from the runs named. Open items stand in `signoff/pending`, each with its reason; the
main ones are setup after routing in the partitions, the top's clock tree
and routing, GDS and every whole sign-off run, the ECO revision, and a
reference model that is transaction-level rather than cycle-exact. The ECO revision is not built.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, message formats and outcomes.
- `doc/design_review.rst`: the review of the plan and what answers each case.
- `doc/constraints.rst`: the constraints by mode and the partition budgets.
- `doc/integration.rst`: notes for chip integration.
- `model/findings.rst`: what the protocol models check and found.
- `runs/`: the table of runs and a record of each run that decided something,
  with the scheduler loop's slack record in `runs/loop_slack.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. Synthesis, place and route, simulation and
equivalence run on the tools named in `tools/README.rst`, which also gives
their versions and which tool runs each step. OpenROAD-flow-scripts and the
ASAP7 kit come from the machine's installation; rumur (Debian package) runs
the protocol models with `make model`, outside CI.

## Test

    make ci

This is what continuous integration runs (`.ci/run`): placement of every
level, the floorplan, scan and pin checks, equivalence of each placed
netlist with the RTL, the sign-off command's lock, design, bench and early
constraint checks at every level (the top's on its synthesized netlist,
since its placed DEF needs the partitions' views), and its mutant check on
the top, whose
design holds the RTL of every level. `make route` takes the partitions on
through the clock tree and routing, outside CI.
