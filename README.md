# Muskoka-CHEST

Muskoka-CHEST is the MBSFN channel estimator of our LTE eMBMS handset modem, for one
receive-antenna pair (two chains in step). It takes the 600 reference-signal pilots of each
RS symbol from the demodulator's FFT, descrambles them, takes them to the delay domain with
a 1,024-point memory-based radix-2 transform, averages the power-delay profile and zeroes
taps below a tracked noise floor, transforms back, picks one of 16 Wiener weight sets from
the correlation of RS symbols on the same pilot grid, and sends an estimate for each of the
1,200 subcarriers of the ten MBSFN-region symbols to the equalizer. It is hardened as one flat
ASAP7 block, `chest`, at 1.41 GHz (slow corner, 0.63 V, 100 C), with 14 single-port SRAMs.

![Routed layout of chest](doc/chest_layout.png)

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`, and the
review of the plan `doc/design_review.rst`. The tools, their versions and which one runs each
step are in `tools/README.rst`.

## Status

Not signed off. The last whole sign-off (run record "First whole sign-off", layout of commit
4cabc87) failed on one hold path of 1.6 ps, one constraint that matched no path, the mutant
bar and the missing figures record; every other check passed. What is open stands in
`signoff/pending` and below.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock period, core_clk | 0.709 ns | setup slack +33.0 ps, all modes and corners | first whole sign-off, 4cabc87 |
| hold | no negative slack | -1.6 ps on one scan input path at FF (open) | first whole sign-off, 4cabc87 |
| RS symbol, last pilot to last estimate | 17,000 cycles | 12,358 cycles | bench `test=workload`, 4cabc87 |
| bubbles inside a sweep | 0 | 0 | bench, 4cabc87 |
| clock insertion delay | 380 ps | 258 ps | first whole sign-off, 4cabc87 |
| clock skew | 60 ps | 31.8 ps | first whole sign-off, 4cabc87 |
| static IR drop, each rail | 3% | 1.19% (estimate: typical-only SRAM views) | first whole sign-off, 4cabc87 |
| SLVT share of cells | 35% | 4.5% (flow report) | routed flow, 4cabc87 |
| utilization at the floorplan | 63% | 62.9% | routed flow, 4cabc87 |
| cells (synthesis) | about 84,000 planned | 67,816 | routed flow, 4cabc87 |
| router violations, DRC, LVS | none | 0, pass, pass | first whole sign-off, 4cabc87 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | mutant run, d3763f7 |
| coverage, lines / branches | 90% / 90% | 99.5% / 98.5% | mutant run, d3763f7 |

`chest` is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The project needs the machine's sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator, KLayout, OpenROAD
and Python 3 with numpy and pytest. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make test` | model self-checks, then every bench run in Verilator |
| `make sim-4state` | the bench runs in the four-state simulator |
| `make route gds` | synthesis, floorplan, placement, scan, clock tree, routing and GDS |
| `make ci-flow` | the layout as far as CI takes it, with its gates |
| `make signoff` | layout from the sources, the whole sign-off and the project's own checks |

The test command is `make test`. CI (`.ci/run`) runs it, the sign-off function groups and
the full-size flow through detailed routing.
