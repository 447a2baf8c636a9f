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

![The top's own wiring after its ECO and local patch (run pag-16); the four banks, read as abstracts, are the blank areas above the hub strip](runs/pag-16-patch.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the chip-level
notes in [doc/integration.rst](doc/integration.rst).

## Status

Both levels give **SIGNOFF PASS** in whole `signoff` runs: the bank
partition in run `pag_bank-15`, the top in run `pag-16`. The project's own
checks pass but for two target items, listed under Open items.
The RTL, testbench, model, constraints and flow are complete at full size.
The figures below come from the runs that they name: the bank's from run
`pag_bank-15` (flow of `77ee454`, judged again in the main checkout at
`d6b486b`), the top's from run `pag-16`, which is run `pag-15`'s layout
(RTL of `375d00a`, flow of `f012f50` to detailed routing and `d6b486b`
for the ECO and the Vt swap) with the local patch stage of `96cee03`;
[runs/README.rst](runs/README.rst) gives each run's commits.

The bank partition, run `pag_bank-15` (outline 220.008 x 78.99 um), is
routed, streamed and gives **SIGNOFF PASS** in a whole `signoff` run in
the main checkout (27 checks, the locked limits compared). Its routed
utilization is **51.50 %** against the 52 % that sizes it; see
[runs/pag_bank-15-routed.rst](runs/pag_bank-15-routed.rst).

The top, run `pag-16` ([runs/pag-16-patch.rst](runs/pag-16-patch.rst)),
gives **SIGNOFF PASS** in a whole `signoff` run in the main checkout
(29 checks, the locked limits compared). Run `pag-15`
([runs/pag-15-eco.rst](runs/pag-15-eco.rst)) built it from synthesis to
GDS on run `pag_bank-15`'s bank and met setup and hold, but its ECO's
full route left three misses, each on one net: a slew pin, one clock
leaf net's clock-pin slew, and one M6 spacing marker against the M6
reserved past a bank's edge. The patch stage (`flow/lib/patch.tcl`)
measured them on the layout's own extracted wires, put in 7 strong
buffers and moved one leaf buffer to its registers, and routed only the
115 nets that those edits and a keepout along the bank's edge touched,
keeping every other wire (40 minutes, against 76 for the ECO's full
route).

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written |
| Reference model and directed cases | written, self-test in CI |
| RTL, both levels, `EXACT_WAYS` = 1 | complete, all bench runs pass; frozen at `0f94e1d` but for the skid FIFO's gates (`375d00a`, see below) |
| Testbench, 12 runs | passes, mutants and coverage above the bars at both levels, all three in CI |
| Constraints, both levels and both modes | written, `signoff --early` passes at both levels; partition budgets generated and checked in CI |
| Bank to GDS | routed and streamed, SIGNOFF PASS (27 checks, run `pag_bank-15`), utilization 51.50 % |
| Top to GDS | routed, repaired, patched, filled and streamed on run `pag_bank-15`'s bank, SIGNOFF PASS (29 checks, run `pag-16`) |
| Own checks (`make signoff-own`) | reset X (RTL and netlist), scan shift of both levels, flat timing and the round trip pass; targets fail on the south banks' response budget at FF and the banks' clock balance at FF (run `pag-16`) |

## Targets and results

Bench figures are from the top's sign-off run of `pag-16` (RTL of commit
`375d00a`); the bank's run read the same.
Routed figures of the bank are from the whole `signoff` run of
`pag_bank-15` in the main checkout.
Routed figures of the top are from the whole `signoff` run of `pag-16`
(run `pag-15`'s layout after the local patch) and the own checks on the
same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, uniform random keys | at least 1.5 records per cycle | 1.669 | bench `test=workload` |
| Rate at the minimum interval, with full drains | (for the record) | 1.572 | bench `test=workload` |
| Ingress to egress latency, uncontended | at most 18 cycles, equal for every bank | 12 on every bank; 12 register stages through each bank in the routed netlists | bench `test=latency`, `scripts/flat_timing.tcl` on run `pag-16` |
| Routed setup WNS, bank, both modes | at least 0 | +18.2 ps at SS, +199.6 ps at TT, +239.8 ps at FF (TT and FF to the outputs; between registers +210.0 and +268.0 ps) | run `pag_bank-15`, sign-off in the main checkout |
| Routed hold WNS, bank, both modes | at least 0 | +16.5 ps at SS, +11.9 ps at TT, +12.8 ps at FF | run `pag_bank-15`, sign-off in the main checkout |
| Clock-pin slew at TT, bank | at most 60 ps | 47.7 ps | run `pag_bank-15` |
| Port-register skew, bank | within 47.05 ps of the mean | 38.2 ps at SS | run `pag_bank-15` |
| Router DRC, DRC deck, LVS, bank | clean | 0, pass, pass | run `pag_bank-15` |
| Static IR drop, bank | at most 1.0 % per rail | VDD 0.74 %, VSS 0.71 % | run `pag_bank-15` |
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
| Cells, bank | at most 40,000 | 14,768 synthesized, 22,950 routed before fill | run `pag_bank-15` |
| Cells, top | at most 34,000 synthesized | 30,169 synthesized, 44,819 routed | run `pag-16` |
| SLVT share | at most 35 % of cells | top 4.4 %, bank 8.1 %, routed | own targets check on run `pag-16` |
| Bank utilization | 52 % after routing | 51.50 % | run `pag_bank-15`, own targets check on `pag-16` |
| Channels between partitions | at most 12 um | 11.976 and 12.0 um | own targets check on run `pag-16` |
| Block aspect and die | 2:1 | 453.72 x 226.86 um, 102,931 um2 | run `pag-04` |
| Power | (for the record) | top 476.7 mW at TT; bank 98.9 mW | runs `pag-16`, `pag_bank-15` |
| Mutants, all modules | at least 85 % | top 28 of 30 (93 %), bank 29 of 30 (97 %) | runs `pag-16`, `pag_bank-15` |
| Mutants, control logic | at least 70 % | top 19 of 20, bank 16 of 20 | runs `pag-16`, `pag_bank-15` |
| Line and branch coverage | at least 90 % | top 99.6 % and 98.6 %, bank 100 % and 100 % | runs `pag-16`, `pag_bank-15` |

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure;
the run records give what was read of each. Sign-off has no open row at
either level; the pending file holds the two own-target misses below.

- The patched top's hold is thinner than run `pag-15`'s at TT and FF
  (+13.6 and +5.7 ps, against +21.5 and +7.5), on the path from
  `u_insert.g_bank[2]`'s set registers, whose leaf buffer the patch moved
  to them.
- The patch stage's database in the main checkout is its trial's, copied
  in with the stage's stamp written by make; a clean `make` runs the stage
  at the Makefile's thread count, and its route can differ. The patch's
  incremental global route was not read for overflow.
- In run `pag-15`, sign-off listed one slew pin, where the patch stage
  found four bank input pins over 95 % of the limit as well (up to
  334.4 ps); they are buffered now, but sign-off's limit on a bank's input
  pins was not read.
- The router keeps 32 nm from a top-level obstruction and its check asks
  72 nm, the spacing of a wide shape. In run `pag-15` the route and the
  ECO's full route each left one such marker at `u_bank0`'s reserved M6
  edge; a later full route can leave one again, which the patch stage
  then routes away from.
- Own targets: the south banks' minimum response budget at FF is -2.4
  and -2.5 ps with ideal clocks (as in runs `pag-12` and `pag-13`), and at
  FF two banks' mean register arrival lies +41.9 and +47.8 ps after the
  hub's, against 40. Sign-off's hold and flat timing pass on the same
  paths with the built clocks.
- The exact table's write and hold gates (about 100 registers each) clock
  about 40 ps after the ungated registers on the bank's extracted wires,
  though the tree balanced them on its estimates; the bank's port skew
  passes by 8.9 ps (run `pag_bank-15`) and failed by 16.2 ps on another
  route (run `pag_bank-14`).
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
  25 GB: two of them do not fit side by side on a 47 GB machine.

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
cells three rows shorter, so the outline stays. The die, 453.72 x 226.86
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
The Makefile pins the thread count (`THREADS` and `TOP_THREADS`, 8 each),
so a stage repeats exactly. Each stage is stamped with the content of its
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
