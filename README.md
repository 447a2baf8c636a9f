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

![The top's own wiring after its ECO (run pag-13); the four banks, read as abstracts, are the blank areas above the hub strip](runs/pag-13-eco.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the chip-level
notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**: the bank partition is, the top is not.
The RTL, testbench, model, constraints and flow are complete at full size.
The figures below come from the runs that they name: the bank's from run
`pag_bank-15` (flow of `77ee454`), the top's from run `pag-13` (flow of
`0b71acf` to detailed routing, `7cc76a3` for the ECO, `0d1ff9c` for the
Vt swap); [runs/README.rst](runs/README.rst) gives each run's commits.

The bank partition, built on the current flow as run `pag_bank-15`
(`77ee454`, outline 220.008 x 78.99 um), is routed, streamed and gives
**SIGNOFF PASS** in a whole `signoff` run (26 checks; in a second checkout,
where the locked limits were not beside it to compare). Its routed
utilization is **51.50 %** against the 52 % that sizes it. Global route
now defines the clocks before it estimates, and the hold buffers that had
pushed run `pag_bank-14` to 53.62 % are gone; see
[runs/pag_bank-15-routed.rst](runs/pag_bank-15-routed.rst). The top's
runs so far use the older bank of run `pag_bank-10` (220.008 x 78.18 um,
SIGNOFF PASS in run `pag_bank-13`, 52.45 %).

The top's latest layout is run `pag-13`: built with the clock tree
balanced between gated and ungated registers, the north banks and the
delay-line memories aimed ahead, and the M7 and M9 supply pairs centred on
every bank ([runs/pag-13-clock.rst](runs/pag-13-clock.rst)), then taken
through its ECO, the Vt swap, fill and stream
([runs/pag-13-eco.rst](runs/pag-13-eco.rst)). Its whole `signoff` run
gave SIGNOFF FAIL: **clocks, drop and routing pass** (they failed only on
their stale pending rows), and so do LVS, the deck's DRC, the gate-level
runs, coverage and mutants. Open: **setup misses by 20.2 ps at SS** on
three clock-gate enables of the lanes' skid buffers (TNS -48 ps; hold met
everywhere), and **three pins are over the slew limit** at SS (345.1 ps
against 320). The ECO's repair read +5.0 ps on placement estimates and
the routed result -72.5 ps; the Vt swap won back the rest. Placement
estimates read the long nets' wire capacitance 30 % below the
extraction, which is where the next run starts.

Run `pag-12` (run `pag-11`'s route through the ECO of `098ae39`) is the
one layout that met setup and hold (+1.9 ps at SS, +9.1 ps at FF), and it
missed slew, the clock checks, VSS drop and one M6 short
([runs/pag-12-eco.rst](runs/pag-12-eco.rst)).

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written |
| Reference model and directed cases | written, self-test in CI |
| RTL, both levels, `EXACT_WAYS` = 1 | complete, all bench runs pass; frozen at `0f94e1d` (see below) |
| Testbench, 12 runs | passes, mutants and coverage above the bars at both levels, all three in CI |
| Constraints, both levels and both modes | written, `signoff --early` passes at both levels; partition budgets generated and checked in CI |
| Bank to GDS | routed and streamed, SIGNOFF PASS (26 checks, run `pag_bank-15`), utilization 51.50 % |
| Top to GDS | routed, repaired, filled and streamed on run `pag_bank-10`'s bank; `signoff` open on slack (-20.2 ps at SS, 3 endpoints) and electrical (3 slew pins) (run `pag-13`) |
| Own checks (`make signoff-own`) | reset X (RTL and netlist), scan shift of both levels and the round trip pass; targets (the top's bank at 52.45 %, the south banks' response budget at FF) and flat timing (setup at SS as sign-off, hold at SS on bank 0's responses) fail (run `pag-13`) |

## Targets and results

Bench figures are from the top's sign-off run of `pag-13` (RTL of commit
`0f94e1d`); the bank's run `pag_bank-15` read the same.
Routed figures of the bank are from the whole `signoff` run of
`pag_bank-15` (flow of `77ee454`).
Routed figures of the top are from the whole `signoff` run of `pag-13`
after its ECO (RTL of `0f94e1d`, flow of `0b71acf` up to detailed
routing, `7cc76a3` for the ECO and `0d1ff9c` for the Vt swap) and the own
checks on the same layout (scripts of `4f594e2`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, uniform random keys | at least 1.5 records per cycle | 1.669 | bench `test=workload` |
| Rate at the minimum interval, with full drains | (for the record) | 1.572 | bench `test=workload` |
| Ingress to egress latency, uncontended | at most 18 cycles, equal for every bank | 12 on every bank; 12 register stages through each bank in the routed netlists | bench `test=latency`, `scripts/flat_timing.tcl` on run `pag-13` |
| Routed setup WNS, bank, both modes | at least 0 | +18.2 ps at SS, +268.0 ps at FF | run `pag_bank-15` |
| Routed hold WNS, bank, both modes | at least 0 | +16.5 ps at SS, +12.8 ps at FF | run `pag_bank-15` |
| Clock-pin slew at TT, bank | at most 60 ps | 47.7 ps | run `pag_bank-15` |
| Port-register skew, bank | within 47.05 ps of the mean | 38.2 ps at SS | run `pag_bank-15` |
| Router DRC, DRC deck, LVS, bank | clean | 0, pass, pass | run `pag_bank-15` |
| Static IR drop, bank | at most 1.0 % per rail | VDD 0.74 %, VSS 0.71 % | run `pag_bank-15` |
| Routed setup WNS, top | at least 0 | -20.2 ps at SS in func on 3 endpoints (TNS -48 ps, listed as a miss), +140.2 ps at TT, +206.9 ps at FF; scan_shift +6.24 ns at SS | run `pag-13` |
| Routed hold WNS, top | at least 0 | +3.4 ps at SS, +21.2 ps at TT, +10.6 ps at FF, both modes | run `pag-13` |
| Slew, top | at most 320 ps | 345.1 ps at SS on 3 pins (listed as a miss); 308.4 ps at TT and 293.6 ps at FF | run `pag-13` |
| Flat timing across both levels | at least 0 | func at SS setup -20.2 ps (3 endpoints) and hold -13.1 ps (31 endpoints, bank 0's responses into the hub); func at FF hold +2.6 ps; scan_shift met | run `pag-13`, `scripts/flat_timing.tcl` |
| Clock-pin slew at TT, top | at most 60 ps | 50.0 ps | run `pag-13` |
| Port-register skew, top | within 47.05 ps of the mean | 45.1 ps at SS, 35.3 at TT, 30.6 at FF | run `pag-13` |
| Global route overflow, top | 0 | 0 at a 15 % track derate | run `pag-13` |
| Router DRC, top; DRC deck | 0; clean | 0; the deck passes | run `pag-13` |
| LVS, top | clean | passes | run `pag-13` |
| Static IR drop, top | at most 2.0 % per rail | VDD 1.74 %, VSS 1.70 %, at banks 2 and 3 | run `pag-13` |
| Clock balance, banks against hub | within 40 ps | SS +0.1 to +11.1 ps; FF +19.3 to +35.9 ps | run `pag-13`, own targets check |
| Scan shift through every chain | every bit | 10 chains of the routed top and 2 of the bank flushed without error | run `pag-13`, `scripts/scan_shift_sim.sh` |
| Cells, bank | at most 40,000 | 14,768 synthesized, 22,950 routed before fill | run `pag_bank-15` |
| Cells, top | at most 34,000 synthesized | 29,132 synthesized, 42,097 routed | run `pag-13` |
| SLVT share | at most 35 % of cells | top 2.9 %, routed; bank 7.8 % (run `pag_bank-10`, the top's bank) | own targets check on run `pag-13` |
| Bank utilization | 52 % after routing | 51.50 % (run `pag_bank-15`); 52.45 % in the top's bank of run `pag_bank-10` (listed as a miss) | own count on `pag_bank-15`, own targets check on `pag-13` |
| Channels between partitions | at most 12 um | 11.976 and 12.0 um | own targets check on run `pag-13` |
| Block aspect and die | 2:1 | 453.72 x 226.86 um, 102,931 um2 | run `pag-04` |
| Power | (for the record) | top 476.6 mW at TT; bank 98.9 mW | runs `pag-13`, `pag_bank-15` |
| Mutants, all modules | at least 85 % | top 28 of 30 (93 %), bank 29 of 30 (97 %) | runs `pag-13`, `pag_bank-15` |
| Mutants, control logic | at least 70 % | top 19 of 20, bank 16 of 20 | runs `pag-13`, `pag_bank-15` |
| Line and branch coverage | at least 90 % | top 99.6 % and 98.6 %, bank 100 % and 100 % | runs `pag-13`, `pag_bank-15` |

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure;
[runs/pag-13-eco.rst](runs/pag-13-eco.rst) and
[runs/pag-14-trial.rst](runs/pag-14-trial.rst) give the causes read so
far.

- Setup at the top: -20.2 ps at SS in run `pag-13`, on three clock-gate
  enables. The ECO and global route both repair on placement estimates of
  the nets that they change, and those read long nets' wire capacitance
  30 % below the extraction: run `pag-13`'s ECO estimated +5.0 ps and
  routed at -72.5 ps. Scaling that estimate by 1.25 in a trial brought
  global route's reading within 12.6 ps of its routed one, but the repair
  then could not mend what was left (run `pag-14`, trial). The paths end
  at clock gates, whose clock pins stand about 170 ps ahead of their
  launching registers; nine of the twelve left at that global route are
  the skid buffers' gate enables. Splitting the large gates by location
  made the enables longer and global route worse (-202.6 ps), so the
  remedy is open: a later gate clock, or an enable decoded a cycle
  earlier, which would be an RTL change after the freeze.
- Slew at the top: three pins over 320 ps at SS, on nets that the ECO
  repaired on the same light estimates.
- Flat timing: func hold -13.1 ps at SS on bank 0's drain-key responses
  into the hub, where sign-off, reading the bank's timing view, meets
  hold; the south banks' minimum response budget at FF is -2.5 and -2.4 ps.
- The top has not been built on run `pag_bank-15`'s bank. Until it is,
  the top's bank is run `pag_bank-10`'s at 52.45 %.
- The exact table's write and hold gates (about 100 registers each) clock
  about 40 ps after the ungated registers on the bank's extracted wires,
  though the tree balanced them on its estimates; the bank's port skew
  passes by 8.9 ps (run `pag_bank-15`) and failed by 16.2 ps on another
  route (run `pag_bank-14`).
- The top's own cells (29,132) exceed the planned 17,000, inside the locked
  ceiling of 34,000.
- Three mutants survive at the top and five in the bank's own draw; no
  legal traffic at the ports can reveal them, for the reasons listed in
  [tb/README.rst](tb/README.rst).
- Saturation of the 40-bit counters and of SUM and COUNT is out of reach of
  a short top-level run. The bank's unit bench (`tests/pag_bank_tb.sv`)
  covers it with preloaded words, and the forwarding run raises one count
  past 2^34.
- A detailed route of the top takes 20 to 25 GB, and the router check of
  the bank's fill stage 25 GB: two of them do not fit side by side on a
  47 GB machine.

RTL freeze is declared at commit `0f94e1d`, whose last change registers
the delay line's write port (run `pag-10`'s 104 ps setup miss on the
memories' write data). Run `pag-12` met setup and hold with that RTL.
Run `pag-13`'s three setup misses are clock-gate enable paths that
estimates misjudged; no RTL change has been made for them.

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
