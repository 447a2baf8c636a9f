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
It is at the trial-netlist stage: the RTL, testbench, model, constraints
and flow are complete at full size, both levels are placed on the designed
floorplan, and CI holds the function checks, the early constraint checks
and the floorplan to their targets.
Clock trees, routing, GDS and a whole `signoff` run at each level are the
next stage.

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written |
| Reference model and directed cases | written, self-test in CI |
| RTL, both levels, `EXACT_WAYS` = 1 | complete, all bench runs pass |
| Testbench, 12 runs | passes, mutants and coverage above the bars |
| Constraints, both levels and both modes | written, `signoff --early` passes at both levels |
| Bank flow to placement | meets the placed timing target |
| Top flow to placement | meets the placed timing target; global route overflows (open, see below) |
| Clock trees, routing, GDS, sign-off, flat timing | open |

## Targets and results

Figures come from the runs named, at commit `ff77bc6` for the flow runs
and `c50d12e` for the bench.
Placed slack is at SS (0.63 V, 100 C) with estimated parasitics, ideal
clocks, 5 % OCV and 28 ps setup uncertainty; routed figures do not exist
yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, uniform random keys | at least 1.5 records per cycle | 1.664 | bench `test=workload` |
| Rate at the minimum interval, with full drains | (for the record) | 1.570 | bench `test=workload` |
| Ingress to egress latency, uncontended | at most 18 cycles, equal for every bank | 12 on all 32 home bank, rotation and lane cases | bench `test=latency` |
| Placed setup WNS, bank | no worse than -47 ps | +66.7 ps, TNS 0 | run `pag_bank-05` |
| Placed setup WNS, top | no worse than -47 ps | +0.2 ps, TNS 0 | run `pag-01` |
| Cells, bank | at most 40,000 | 14,768 synthesized, 15,398 placed | run `pag_bank-05` |
| Cells, top | at most 34,000 | 28,820 synthesized, 31,543 placed | run `pag-01` |
| SLVT share | at most 35 % of cells | bank 10.1 % placed, top 10.1 % synthesized | `scripts/count_cells.py` |
| Bank utilization | 52 % after routing | 50.1 % placed | run `pag_bank-05` |
| Channels between partitions | at most 12 um | 11.976 and 12.0 um | run `pag-01` |
| Block aspect | 2:1 | 421.752 x 210.876 um | run `pag-01` |
| Mutants, all modules | at least 26 of 30 | 28 of 30 (at `40ff805`) | `signoff --only mutants` |
| Mutants, control logic | at least 14 of 20 | 19 of 20 | `signoff --only mutants` |
| Line and branch coverage | at least 90 % | 99.6 % and 98.6 % | `signoff --only coverage` |
| Setup and hold, routed, both modes, SS and FF | no violation | not run yet | |
| Static IR drop | 1.0 % bank, 2.0 % top | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Open items

- The top's global route overflows (about 180,000) because the bank's
  abstract blocks M6 over its whole outline, which also closes M7 above it
  to the router. The abstract must carry the bank's real M6 shapes
  (runs/pag-01-placed.rst).
- Hold is not repaired at either level yet; a trial at FF found misses of
  up to 13 ps, almost all at macro inputs.
- The top's own cells (28,820) exceed the planned 17,000, inside the locked
  ceiling of 34,000.
- Three mutants survive; no legal traffic at the ports can reveal them,
  for the reasons listed in [tb/README.rst](tb/README.rst).
- Saturation of the 40-bit counters and of SUM and COUNT is out of reach of
  a short top-level run. The bank's unit bench (`tests/pag_bank_tb.sv`)
  covers it with preloaded words.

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

Other targets: `make place-bank report-bank views-bank`, `make place-top
report-top`, `make help`.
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
