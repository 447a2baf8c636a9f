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

![The top's own wiring after detailed routing (run pag-10); the four banks, read as abstracts, are the blank areas above the hub strip](runs/pag-10-routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the chip-level
notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**.
The RTL, testbench, model, constraints and flow are complete at full size.
The bank partition is routed on its final outline (220.008 x 78.18 um),
streamed and gives **SIGNOFF PASS** in a whole `signoff` run (runs
`pag_bank-10`, `pag_bank-11`, and `pag_bank-12` with the top's RTL of
`18776f5`, through which its bench runs).
The top is placed, scan-stitched, clock-tree built, routed in detail with
no router violations, filled and streamed (run `pag-10`).
Its whole `signoff` run, on the routed database before the ECO, passes 19
checks and leaves slack, electrical, clocks and drop open, and levels,
which passes once the bank is judged again with the top's new RTL (run
`pag_bank-12`, then `--only levels`): setup
is 104 ps short at SS on the delay-line macros' write data and hold 19 ps
short at FF into the banks; the ECO's repair estimates +5.1 ps and +15.0
ps, and its reroute had not finished when these figures were recorded.
The same run failed DRC, LVS, RTL and equivalence only on pending rows
that those checks no longer need (now removed), and crossings on eight
`scan_in` paths that a `[[crossing]]` entry added after the run now names
(`--only crossings` passes).
Compared with run `pag-09`, LVS, the RTL and equivalence checks and the
gate-level runs now pass, and setup improved from -133 ps.

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written |
| Reference model and directed cases | written, self-test in CI |
| RTL, both levels, `EXACT_WAYS` = 1 | complete, all bench runs pass; not frozen, last changed in `18776f5` |
| Testbench, 12 runs | passes, mutants and coverage above the bars at both levels, all three in CI |
| Constraints, both levels and both modes | written, `signoff --early` passes at both levels; partition budgets generated and checked in CI |
| Bank to GDS | routed and streamed, SIGNOFF PASS (27 checks pass, run `pag_bank-12`) |
| Top to GDS | routed (router DRC 0), filled and streamed; `signoff` open on slack, electrical, clocks and drop (run `pag-10`, figures below) |
| Own checks (`make signoff-own`) | reset X (RTL and netlist) and scan shift of both levels pass; targets (bank utilization, the south banks' response budget at FF, the banks' clock balance) and flat timing fail (run `pag-10`) |

## Targets and results

Bench figures are from the top's sign-off run of `pag-10` (RTL of commit
`18776f5`, testbench of `5a0d1e0`); the bank's run `pag_bank-11` read the
same on the RTL before.
Routed figures of the bank are from `signoff` on run `pag_bank-10`
(extracted parasitics, propagated clocks, flow of commit `19cd938`; run
`pag_bank-11` judged the same layout again with equal figures).
Routed figures of the top are from the `signoff` run of `pag-10` (RTL of
`18776f5`, flow of `1468562`, the routed database before its ECO) and the
own checks on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, uniform random keys | at least 1.5 records per cycle | 1.669 | bench `test=workload` |
| Rate at the minimum interval, with full drains | (for the record) | 1.572 | bench `test=workload` |
| Ingress to egress latency, uncontended | at most 18 cycles, equal for every bank | 12 on every bank; 12 register stages through each bank in the routed netlists | bench `test=latency`, `scripts/flat_timing.tcl` on run `pag-10` |
| Routed setup WNS, bank, both modes | at least 0 | +15.0 ps at SS, +201 ps at FF | run `pag_bank-10` |
| Routed hold WNS, bank, both modes | at least 0 | +23.6 ps at SS, +13.2 ps at FF | run `pag_bank-10` |
| Clock-pin slew at TT, bank | at most 60 ps | 50.5 ps | run `pag_bank-10` |
| Clock skew and insertion, bank | (for the record) | 39 ps skew, 255 ps insertion at SS (sign-off's figures) | run `pag_bank-10` |
| Router DRC, DRC deck, LVS, bank | clean | 0, pass, pass | run `pag_bank-10` |
| Static IR drop, bank | at most 1.0 % per rail | 0.74 % (worst rail) | run `pag_bank-10` |
| Routed setup WNS, top, func | at least 0 | -104.2 ps at SS (TNS -6.74 ns), +216.4 ps at FF (the ECO's own estimate +5.1 ps; its reroute had not finished) | run `pag-10` |
| Routed hold WNS, top | at least 0 | +29.3 ps at SS, -18.6 ps at FF (the ECO's own estimate +15.0 ps) | run `pag-10` |
| Flat timing across both levels | at least 0 | func setup -202.5 ps at SS on the eight `scan_in` paths into the banks (their false path names the banks' pins, no endpoints in a flat netlist; -104.2 ps without them), func hold -14.6 ps at FF, scan_shift hold -13.3 ps at FF | run `pag-10`, `scripts/flat_timing.tcl` |
| Clock-pin slew at TT, top | at most 60 ps | 159.9 ps on 26 of 7,408 pins | run `pag-10` |
| Global route overflow, top | 0 | 0 at a 15 % track derate | run `pag-10` |
| Router DRC, top; DRC deck | 0; clean | 0 (98 minutes, eight rounds); the deck passes (212 of 1,058 windows, sign-off's draw) | run `pag-10` |
| LVS, top | clean | passes (run `pag-09`'s short between the supplies and two bank pins came from the top's M6 straps over the banks) | run `pag-10` |
| Static IR drop, top | at most 2.0 % per rail | 6.06 % VDD, 4.74 % VSS at the banks' own nodes; 2.77 % and 3.26 % elsewhere; delay-line macros 2.26 % and 2.36 % (5.3 % in run `pag-09`) | run `pag-10` |
| Clock balance, banks against hub | within 40 ps | +41.2 to +82.1 ps at SS on extracted wires (listed as a miss) | run `pag-10`, own targets check |
| Scan shift through every chain | every bit | 10 chains of the routed top (19,320 scan flops) and 2 of the bank flushed without error | run `pag-10`, `scripts/scan_shift_sim.sh` |
| Cells, bank | at most 40,000 | 14,768 synthesized, 20,864 placed with fill and taps | run `pag_bank-10` |
| Cells, top | at most 34,000 synthesized | 28,338 synthesized, 39,432 routed | run `pag-10` |
| SLVT share | at most 35 % of cells | bank 7.8 %, top 3.4 %, routed | own targets check on run `pag-10` |
| Bank utilization | 52 % after routing | 52.45 % (listed as a miss) | run `pag_bank-10` |
| Channels between partitions | at most 12 um | 11.976 and 12.0 um | own targets check on run `pag-10` |
| Block aspect and die | 2:1 | 453.72 x 226.86 um, 102,931 um2 | run `pag-04` |
| Mutants, all modules | at least 85 % | top 28 of 30 (93 %), bank 29 of 30 (97 %) | runs `pag-10`, `pag_bank-11` |
| Mutants, control logic | at least 70 % | top 19 of 20, bank 16 of 20 | runs `pag-10`, `pag_bank-11` |
| Line and branch coverage | at least 90 % | top 99.6 % and 98.6 %, bank 100 % and 100 % | runs `pag-10`, `pag_bank-11` |

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure,
and runs/pag-10-routed.rst gives the causes found so far.

- Setup at the top: the delay-line macros' write data misses by up to
  104 ps at SS on the routed top's extracted wires (255 endpoints, TNS
  -6.74 ns), from the drain's lane-select registers through the writer's
  mux into macros that are clocked 64 ps ahead of the hub's registers.
  The ECO's repair reads +5.1 ps on its own estimate; its reroute of 5,108
  nets stopped once in its third round on a pin that it had not been
  handed (DRT-1231) and was routing again when these figures were
  recorded, so sign-off judged the routed database without it.
- Hold at the top: -18.6 ps at FF on 71 hub-to-bank request paths before
  the ECO (+15.0 ps on its estimate), -14.6 ps in flat timing.
- Slew: 26 pins over 320 ps at SS before the ECO.
- The top's clock tree: 26 clock pins over the 60 ps slew limit at TT, on
  the leaves of each bank's gated insert clock, which the tree builder
  builds without sink clustering and which span 150 um; port-register
  skew of 54 ps against 47 ps; the hub's registers spread over 129 ps; the
  banks' registers trail the hub's by 41 to 82 ps on extracted wires
  (balanced on placement estimates within 15 ps).
- Static IR drop at the top: 6.06 % (VDD) and 4.74 % (VSS) at the banks'
  own nodes in sign-off's drop file, which draw each bank's 99 mW at the
  bank's centre; the top's M6 straps no longer cross the banks, so that
  current now comes through the M7 straps alone. Elsewhere the drop is
  2.8 % and 3.3 %; the delay-line macros fell from 5.3 % to 2.3 %.
- Flat timing reads the func-mode false path from `scan_in` to the banks'
  pins as naming no endpoint, since a flat netlist ends those paths inside
  the banks; written with `-through`, the same script reads -104.2 ps, as
  sign-off. The SDC keeps the form that run `pag-10` was built with.
- The bank's routed utilization is 52.45 % against 52 %; three more rows
  would give 52 % without changing the die.
- The south banks' minimum response-port budget at FF is -2.3 and -2.5 ps
  against 0.
- The top's own cells (28,338) exceed the planned 17,000, inside the locked
  ceiling of 34,000.
- Three mutants survive at the top and five in the bank's own draw; no
  legal traffic at the ports can reveal them, for the reasons listed in
  [tb/README.rst](tb/README.rst).
- Saturation of the 40-bit counters and of SUM and COUNT is out of reach of
  a short top-level run. The bank's unit bench (`tests/pag_bank_tb.sv`)
  covers it with preloaded words, and the forwarding run raises one count
  past 2^34.
- RTL freeze has not been declared: setup at the top is not yet met after
  its ECO, and the read and write paths of the delay line may still call
  for RTL changes.

The final partition outline is 220.008 x 78.18 um (core 16,846 um2, routed
at 52.45 %), and the die that it gives is 453.72 x 226.86 um (102,931
um2). A bank at exactly 52 % would be 0.81 um taller, with the same die.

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
