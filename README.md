# Polybasite-PAG

Polybasite-PAG is the heavy-group telemetry pre-aggregator of an analytics
switch, in ASAP7 at 1.0625 GHz (941 ps).
Two ingress lanes each bring one 160-bit record per cycle.
Every record updates four count-min counters spread over four bank
partitions and looks its group key up in an exact table; it then leaves on
its own egress lane unless an exact slot absorbed it.
At each interval end the exact table is drained onto the egress lanes, and
an interval marker on each lane lets the receiver assign every word to its
interval.
The block (`pag`) is a hub along the south edge with eight delay-line
macros, around four copies of the bank partition (`pag_bank`, ten 128x64
and two 64x256 macros each), 56 macros in all.

![The whole block from its merged GDS (run pag-18): the four bank partitions (outlined), each with ten 128x64 and two 64x256 memories (blue), above the hub strip and its eight delay-line memories; signal wires M2 to M7, supply straps left out](runs/pag-18-block.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the chip-level
notes in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off from one clean build yet**. A second clean
`make signoff` (a fresh clone of `dc9b64a`, `build/` a new empty link,
the Makefile's 12 threads, no stage held or copied; the first clean
build was lost with its machine) has built both levels:

- The bank, run `pag_bank-17`, gives **SIGNOFF PASS** in the build's
  whole `signoff` run (28 checks) and with `signoff run --release`
  (29 checks, the record compared); every recorded figure and its route
  picture are the same as run `pag_bank-16`'s. See
  [runs/pag_bank-17-clean.rst](runs/pag_bank-17-clean.rst).
@@TOP_STATUS@@

Run `pag-16` ([runs/pag-16-patch.rst](runs/pag-16-patch.rst)), built on
run `pag_bank-15`'s bank from stages held with `-o` and a patch database
copied in, is the last top that gave SIGNOFF PASS; its sign-off figures
stand in the table below where run `pag-18` has none yet. The figures
name their runs, and [runs/README.rst](runs/README.rst) gives each run's
commits.

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written |
| Reference model and directed cases | written, self-test in CI |
| RTL, both levels, `EXACT_WAYS` = 1 | complete, all bench runs pass; frozen at `0f94e1d` but for the skid FIFO's gates (`375d00a`, see below) |
| Testbench, 12 runs | passes, mutants and coverage above the bars at both levels, all three in CI |
| Constraints, both levels and both modes | written, `signoff --early` passes at both levels; partition budgets generated and checked in CI |
| Bank to GDS | clean build, run `pag_bank-17`: SIGNOFF PASS (28 checks), and with `--release` (29); utilization 50.51 % |
| Top to GDS | clean build (run `pag-17`) routed, its ECO to run again; last SIGNOFF PASS run `pag-16` (29 checks), on run `pag_bank-15`'s bank |
| Own checks (`make signoff-own`) | reset X (RTL and netlist), scan shift of both levels, flat timing and the round trip pass; targets fail on the south banks' response budget at FF and the banks' clock balance at FF (run `pag-16`) |

## Targets and results

Bench figures are from the top's sign-off run of `pag-16` (RTL of commit
`375d00a`); the bank's runs read the same.
Routed figures of the bank are from the whole `signoff` run of
`pag_bank-17` in the second clean build (every stage's stamp matches
@@BUILD_COMMIT@@; RTL of `375d00a`), which are run `pag_bank-16`'s to the
last recorded digit.
@@TOP_INTRO@@

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, uniform random keys | at least 1.5 records per cycle | 1.669 | bench `test=workload` |
| Rate at the minimum interval, with full drains | (for the record) | 1.572 | bench `test=workload` |
| Ingress to egress latency, uncontended | at most 18 cycles, equal for every bank | 12 on every bank; 12 register stages through each bank in the routed netlists | bench `test=latency`, `scripts/flat_timing.tcl` on run `pag-16` |
| Routed setup WNS, bank, both modes | at least 0 | +10.9 ps at SS, +199.7 ps at TT, +246.4 ps at FF (FF to the outputs; between registers +274.5 ps); scan_shift +6.71 ns at SS | run `pag_bank-17` |
| Routed hold WNS, bank, both modes | at least 0 | +10.9 ps at SS, +11.1 ps at TT, +4.6 ps at FF | run `pag_bank-17` |
| Clock-pin slew at TT, bank | at most 60 ps | 37.0 ps | run `pag_bank-17` |
| Port-register skew, bank | within 47.05 ps of the mean | 23.6 ps at SS, 18.8 at TT, 16.5 at FF | run `pag_bank-17` |
| Router DRC, DRC deck, LVS, bank | clean | 0, pass, pass | run `pag_bank-17` |
| Static IR drop, bank | at most 1.0 % per rail | VDD 0.70 %, VSS 0.68 % | run `pag_bank-17` |
| Routed setup WNS, top | at least 0 | +10.6 ps at SS, +161.1 ps at TT, +241.3 ps at FF in func; scan_shift +6.43 ns at SS | run `pag-16` |
| Routed hold WNS, top | at least 0 | +14.4 ps at SS, +13.6 ps at TT, +5.7 ps at FF, both modes | run `pag-16` |
| Slew, top | at most 320 ps | 293.5 ps at SS, 280.2 ps at TT, 279.8 ps at FF | run `pag-16` |
| Flat timing across both levels | at least 0 | func at SS setup +10.6 ps, hold +14.4 ps; func at FF hold +5.7 ps; scan_shift met (hold +1.2 ps at FF) | run `pag-16`, `scripts/flat_timing.tcl` |
| Clock-pin slew at TT, top | at most 60 ps | 56.1 ps | run `pag-16` |
| Port-register skew, top | within 47.05 ps of the mean | 38.5 ps at SS, 31.4 at TT, 33.5 at FF | run `pag-16` |
| Global route overflow, top | 0 | 0 at a 15 % track derate | run `pag-15`; the patch's incremental route of 115 nets was not read for it |
| Router DRC, top; DRC deck | 0; clean | 0 in sign-off's routing check; the deck passes on the merged GDS | run `pag-16` |
| LVS, top | clean | passes | run `pag-16` |
| Static IR drop, top | at most 2.0 % per rail | VDD 1.70 % at bank 0, VSS 1.73 % at bank 3 | run `pag-16` |
| Clock balance, banks against hub | within 40 ps | SS +4.5 to +37.0 ps; FF +36.7 to +47.8 ps (two banks over, listed as a miss) | run `pag-16`, own targets check |
| Scan shift through every chain | every bit | 10 chains of the routed top and 2 of the bank flushed without error | run `pag-16`, `scripts/scan_shift_sim.sh` |
| Cells, bank | at most 40,000 | 14,768 synthesized, 20,577 routed before fill (2,830 taps included), 1,537 of them hold buffers (run `pag_bank-15`: 22,950 and 3,989) | run `pag_bank-17` |
| Cells, top | at most 34,000 synthesized | 30,169 synthesized, 44,819 routed | run `pag-16` |
| SLVT share | at most 35 % of cells | top 4.4 %, bank 8.1 %, routed | own targets check on run `pag-16` |
| Bank utilization | 52 % after routing | 50.51 % | run `pag_bank-17` |
| Channels between partitions | at most 12 um | 11.976 and 12.0 um | own targets check on run `pag-16` |
| Block aspect and die | 2:1 | 453.72 x 226.86 um, 102,931 um2 | run `pag-04` |
| Power | (for the record) | top 476.7 mW at TT (run `pag-16`); bank 98.9 mW (run `pag_bank-17`) | sign-off |
| Mutants, all modules | at least 85 % | top 28 of 30 (93 %), bank 29 of 30 (97 %) | runs `pag-16`, `pag_bank-17` |
| Mutants, control logic | at least 70 % | top 19 of 20, bank 16 of 20 | runs `pag-16`, `pag_bank-17` |
| Line and branch coverage | at least 90 % | top 99.6 % and 98.6 %, bank 100 % and 100 % | runs `pag-16`, `pag_bank-17` |

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure;
the run records give what was read of each. Sign-off has no open row at
either level; the pending file holds the two own-target misses below,
measured on run `pag-16` and not yet on the clean build.

- The clean build's top (run `pag-17`) is not finished: ECO, Vt swap,
  patch, fill, views, the top's sign-off and the own checks are still to
  run on it. Until they have, every top figure above is run `pag-16`'s,
  on the previous bank.
- Changes of this build that only run `pag-17` can judge: the hold margin
  only at the delay-line memories (15 ps) and the banks' clock pins
  (5 ps); the banks' port hold budgets met with ideal clocks after the
  tree's hold repair (98 bank pins buffered at the tree, one round); the
  banks aimed 70 ps ahead of the hub within 9 ps, for the clock balance at
  SS and FF; every pin held to 320 ps of slew in the SDC, so that repair
  and sign-off see the banks' input pins; minimum-width guard strips
  40 nm outside the M6 reserves during detailed routes, so that no wire
  comes within the 72 nm that the router's check asks of a wide shape;
  and the patch stage's reading of its incremental route's overflow and
  markers (`reports/patch_route.txt`).
- Clock balance, banks against hub: run `pag-17`'s routed wires give
  -40.5, -28.6, -58.1 and -28.3 ps at SS and -9.9 to +20.8 ps at FF
  against 40 either way. Aimed 70 ps ahead on the estimates, the banks
  now lead too far at SS, where run `pag-16`'s aim of 45 ps left them
  trailing too far at FF. The banks spread over about 30 ps at each
  corner and the corners differ by about 40 ps; the next step is a
  balance measured on the routed wires at both corners, before the ECO's
  route.
- Own targets (run `pag-16`, still in the pending file): the south
  banks' minimum response budget at FF is -2.4 and -2.5 ps with ideal
  clocks, and at FF two banks' mean register arrival lies +41.9 and
  +47.8 ps after the hub's, against 40.
- In the bank, the exact table's write and hold gates' registers clock
  +29.5 and +57.6 ps after the ungated ones at SS on the extracted wires
  of run `pag_bank-16` (+41.7 and +41.4 in run `pag_bank-15`). Splitting
  the leaf net that fed both gates was not enough: the hold gate's own
  root net reaches its southern leaf buffers, 11 um away, through 138 um
  of routed wire. Port-register skew passes with 23.4 ps to spare, since
  those registers are not on port paths.
- The top's GDS carries the bank's GDS, whose standard and via cells are
  also read from the kit when the top is streamed: 162 of the 170 cells
  under `pag_bank` hold every shape twice (found by the hand-off check).
  Sign-off's DRC and LVS passed on it (run `pag-16`); the stream should
  read each cell once.
- The SRAM macros have no layout in the kit: they are empty cells in both
  GDS files, as sign-off's LVS notes.
- The top's own cells (30,169) exceed the planned 17,000, inside the locked
  ceiling of 34,000.
- Three mutants survive at the top and five in the bank's own draw; no
  legal traffic at the ports can reveal them, for the reasons listed in
  [tb/README.rst](tb/README.rst).
- Saturation of the 40-bit counters and of SUM and COUNT is out of reach of
  a short top-level run. The bank's unit bench (`tests/pag_bank_tb.sv`)
  covers it with preloaded words, and the forwarding run raises one count
  past 2^34.
- A detailed route of the top takes 20 to 29 GB (the patch stage's route
  peaked at 28.7 GB), and the router check of the bank's fill stage
  25 GB (run `pag_bank-16`: 25.1 GB): two of them do not fit side by side
  on a 47 GB machine. `make signoff` runs the bank's sign-off beside the
  top's build, after the bank's fill.

RTL freeze was declared at commit `0f94e1d`, whose last change registers
the delay line's write port (run `pag-10`'s 104 ps setup miss on the
memories' write data). One change followed it, `375d00a`: the skid
FIFOs' clock gates take no enable from the pop. Run `pag-13` missed setup
there by 20.2 ps after its ECO and trial `pag-14` by 81.9 ps at global
route, and splitting the gates made it worse. The function checks gave
the same figures before and after it (1.669 and 1.572 records per cycle,
latency 12), and coverage and mutants passed. The signed-off layouts of
both levels carry the RTL of `375d00a`; no RTL change has followed it.

The partition outline is 220.008 x 78.99 um (core 17,023 um2), chosen
from run `pag_bank-15`'s cells: 51.50 % there, and 52.04 % on the same
cells three rows shorter, so the outline stays. Run `pag_bank-16` fills
it to 50.51 %; it was not shrunk, since the top's die and channels are
sized on it and the locked die-area goals (17,379 and 102,931 um2) are
met as it stands. The die, 453.72 x 226.86
um (102,931 um2), stays as it is: the hub strip below the south banks
gets lower by the three rows.

## Running it

The test command is:

```
.ci/run
```

It installs what it needs and runs `make ci`: the sign-off function
checks (lock, design, bench, coverage, mutants) at both levels, the model's case
check and self-test, the bank's unit bench, the pin-order and partition
budgets checks, the bank flow through placement with its checks, the
bank's chains and its early views written from them, the top's synthesis,
`signoff run --early` at both levels, and the floorplan check with its
self-test.

Other targets: `make place-bank report-bank views-bank`, `make fill-bank
gds-bank final-views-bank` for the bank's back end, `make place-top
report-top` and `make gds-top final-views-top` for the top's,
`make signoff` to build both levels to GDS and judge them with `signoff`
and the project's own checks ([doc/checks.rst](doc/checks.rst)),
`make handoff` for the hand-off views, and `make help`.
`signoff run signoff/pag_bank.toml` judges the routed bank.
`build/` holds every generated file; nothing in it is committed.

### A clean build

A signed-off result comes from one `make signoff` in a fresh clone of one
commit, with `build/` a link to a new, empty folder outside the clone:

```
git clone <repository> pag && cd pag
mkdir -p /var/cache/pag-clean/build && ln -s /var/cache/pag-clean/build build
make signoff
```

It builds the bank to GDS with its views, then runs the bank's sign-off
beside the top's build, then the top's sign-off beside the own checks.
The Makefile pins the thread count (`THREADS` and `TOP_THREADS`, 12 each:
the clean build's stages run one at a time but for the bank's sign-off
beside the top's first stages, and the top's detailed route took 116
minutes at 8 threads in run pag-17), so a stage repeats exactly. Each stage is stamped with the content of its
inputs: when a session ends in the middle, the same command in a new
checkout of the same commit, with the same `build/` folder linked, goes on
from the first stage whose inputs differ, and starts again from the
beginning where `build/` is lost. No stage is held with `make -o` and no
database is copied in. Each stage's wall time and peak memory go to
`build/<level>/logs/times.txt`.

## Tools

The flow reads the ASAP7 platform of OpenROAD-flow-scripts in place
(`$FLOW_HOME/platforms/asap7`) and needs:

- `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off),
- OpenROAD and OpenSTA, Yosys with `read_slang`,
- Verilator 5 and Icarus Verilog,
- KLayout with its Python module (`$PYTHON_EXE`),
- Python 3.11 and GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `macros/` holds the macros' behavioural models |
| `tb/` | the top-level testbench |
| `tests/` | the bank's unit bench, the model's self-test, and generated directed cases in `tests/cases/` |
| `model/` | the Python reference model and the case generator |
| `constraints/` | SDC files by level and mode |
| `flow/` | the Tcl flow library (`flow/lib/`) and each level's setup and floorplan |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | own checks: cell counts, floorplan targets, pin order |
| `runs/` | the run table, run records and layout pictures |
| `doc/` | specification, interface, design review, integration notes |
