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

![The top level after placement: four banks (grey) over the hub strip](runs/pag-01-placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the chip-level
notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**.
The RTL, testbench, model, constraints and flow are complete at full size.
The bank partition is routed, streamed and gives **SIGNOFF PASS** in a
whole `signoff` run (run `pag_bank-09`); the top is placed on the designed
floorplan but does not route yet, so the block is not signed off.

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written |
| Reference model and directed cases | written, self-test in CI |
| RTL, both levels, `EXACT_WAYS` = 1 | complete, all bench runs pass; not frozen |
| Testbench, 12 runs | passes, mutants and coverage above the bars |
| Constraints, both levels and both modes | written, `signoff --early` passes at both levels |
| Bank to GDS | routed and streamed, SIGNOFF PASS (27 checks pass) |
| Top | placed and meeting setup with estimated parasitics; global route overflow 56,796 at the hub's centre line |
| Top clock tree, routing, GDS, sign-off, flat timing | open |
| Own checks (`make signoff-own`) | reset X and bank scan shift pass; utilization, port minimums and everything at the routed top open |

## Targets and results

Bench figures are from commit `40ff805`.
Placed slack is at SS (0.63 V, 100 C) with estimated parasitics, ideal
clocks, 5 % OCV and 28 ps setup uncertainty.
Routed figures of the bank are from `signoff` on run `pag_bank-09`
(extracted parasitics, propagated clocks, flow and RTL of commit
`ddbcc24`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, uniform random keys | at least 1.5 records per cycle | 1.664 | bench `test=workload` |
| Rate at the minimum interval, with full drains | (for the record) | 1.570 | bench `test=workload` |
| Ingress to egress latency, uncontended | at most 18 cycles, equal for every bank | 12 on every bank; 12 register stages through each bank in the netlists | bench `test=latency`, `scripts/flat_timing.tcl` |
| Placed setup WNS, bank | no worse than -47 ps | +66.7 ps, TNS 0 | run `pag_bank-05` |
| Placed setup WNS, top | no worse than -47 ps | +0.2 ps, TNS 0 | run `pag-01` |
| Routed setup WNS, bank, both modes | at least 0 | +17.1 ps at SS, +221 ps at FF | run `pag_bank-09` |
| Routed hold WNS, bank, both modes | at least 0 | +16.5 ps at SS, +12.1 ps at FF | run `pag_bank-09` |
| Clock-pin slew at TT, bank | at most 60 ps | 49.2 ps | run `pag_bank-09` |
| Clock skew and insertion, bank | (for the record) | 98 ps skew, 252 ps insertion (sign-off's figures) | run `pag_bank-09` |
| Router DRC, DRC deck, LVS, bank | clean | 0, pass, pass | run `pag_bank-09` |
| Slew, bank | at most 320 ps at SS | none over, worst 282 ps | run `pag_bank-09` |
| Static IR drop, bank | at most 1.0 % per rail | 0.75 % VDD, 0.70 % VSS | run `pag_bank-09` |
| Static IR drop, top | at most 2.0 % per rail | not run | |
| Cells, bank | at most 40,000 | 14,768 synthesized, 19,499 routed | run `pag_bank-09` |
| Cells, top | at most 34,000 | 28,820 synthesized, 31,543 placed | run `pag-01` |
| SLVT share | at most 35 % of cells | bank 8.4 % routed (run 08), top 10.1 % synthesized | `scripts/count_cells.py` |
| Bank utilization | 52 % after routing | 52.5 % (listed as a miss) | run `pag_bank-09` |
| Channels between partitions | at most 12 um | 11.976 and 12.0 um | run `pag-01` |
| Block aspect | 2:1 | 421.752 x 210.876 um | run `pag-01` |
| Mutants, all modules | at least 26 of 30 | 28 of 30 | `signoff --only mutants` |
| Mutants, control logic | at least 14 of 20 | 19 of 20 | `signoff --only mutants` |
| Line and branch coverage | at least 90 % | 99.6 % and 98.6 % | `signoff --only coverage` |

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure.

- The top does not route yet. With the banks' layers reserved and M7
  open over them, 56,796 of global-route overflow remain, all horizontal
  at the hub's centre line, where about 1,700 nets cross against about
  1,180 tracks on M2, M4 and M6 (runs/pag-03-route.rst). The choices are
  M8 for the top's signals (a change to the specification's layer plan), a
  taller hub strip, or less traffic across the centre line.
- The routed bank's abstract (`flow/lib/final_views.tcl`) is still written
  with bloated blockages and must drop its M6 obstructions like the placed
  one before the top uses it.
- The bank's routed utilization is 52.5 % against 52 %.
- The south banks' earliest request arrivals at the top's placement are
  31.4 ps against the bank SDC's 35 ps minimum.
- The top's own cells (28,820) exceed the planned 17,000, inside the locked
  ceiling of 34,000.
- Three mutants survive; no legal traffic at the ports can reveal them, for
  the reasons listed in [tb/README.rst](tb/README.rst).
- Saturation of the 40-bit counters and of SUM and COUNT is out of reach of
  a short top-level run. The bank's unit bench (`tests/pag_bank_tb.sv`)
  covers it with preloaded words.
- RTL freeze has not been declared.

## Running it

The test command is:

```
.ci/run
```

It installs what it needs and runs `make ci`: the sign-off function
checks (lock, design, bench, mutants) at both levels, the model's case
check and self-test, the bank's unit bench, the bank flow through global
placement with its checks, the top's synthesis, `signoff run --early` at
both levels, and the floorplan check with its self-test.

Other targets: `make place-bank report-bank views-bank`, `make fill-bank
gds-bank final-views-bank` for the bank's back end, `make place-top
report-top`, `make signoff-own` for the project's own checks
([doc/checks.rst](doc/checks.rst)), and `make help`.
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
