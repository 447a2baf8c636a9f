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

![The top's own wiring after detailed routing (run pag-11); the four banks, read as abstracts, are the blank areas above the hub strip](runs/pag-11-routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the chip-level
notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**.
The RTL, testbench, model, constraints and flow are complete at full size.
The bank partition is routed on its final outline (220.008 x 78.18 um),
streamed and gives **SIGNOFF PASS** in a whole `signoff` run (runs
`pag_bank-10` to `pag_bank-13`; `pag_bank-13` judged it with the top's RTL
of `0f94e1d`, through which its bench runs, after the bank had been built
again with the current scripts and come out byte-identical).
The top is placed, scan-stitched, clock-tree built, routed in detail,
filled and streamed (run `pag-11`, RTL of `0f94e1d`, flow of `afb1784`).
Its whole `signoff` run, on the routed database before the ECO, gave
SIGNOFF FAIL with 22 checks passed; in the scratch checkout where it ran,
levels and drop found no run of the bank beside them, and routing's one
short had no pending row yet. Judged again with the bank's run beside it
(`--only power,ir,levels`), levels passes, and slack, electrical, clocks,
drop and routing are open: setup is 58 ps short at
SS on the delay-line memories' read data into the insert registers (hold
is met everywhere), 46 pins are over the slew limit at SS, one clock pin
is over the slew limit and four port registers over the skew limit, VSS
drops 2.05 % against 2 % at the west banks' nodes, and one M6 short is
left beside bank 1. DRC, LVS, equivalence, RTL, crossings and every
function check pass.
The ECO (repair estimate +5.5 ps at SS, hold +15.0 ps at FF, 390 changed
cells, 3,533 nets rerouted, the rows above and below each change now
included) went from 14,738 to 1,541 router violations in two rounds, then
stopped in its third on a pin without an access point (DRT-1231,
`g_lane[1].u_results.g_entry[31].entry_absorb/D`, on a cell that it had
not been handed), took that cell's wires away and was routing again from
the start when these figures were recorded; see
[runs/pag-11-routed.rst](runs/pag-11-routed.rst).
Compared with run `pag-10`, setup went from -104 to -58 ps, hold from
-18.6 ps to met, the clock-pin slew misses from 26 pins to one, and the
drop from 6.06 % to 2.05 %.

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written |
| Reference model and directed cases | written, self-test in CI |
| RTL, both levels, `EXACT_WAYS` = 1 | complete, all bench runs pass; frozen at `0f94e1d` (see below) |
| Testbench, 12 runs | passes, mutants and coverage above the bars at both levels, all three in CI |
| Constraints, both levels and both modes | written, `signoff --early` passes at both levels; partition budgets generated and checked in CI |
| Bank to GDS | routed and streamed, SIGNOFF PASS (27 checks pass, run `pag_bank-13`) |
| Top to GDS | routed, filled and streamed; `signoff` open on slack, electrical, clocks, drop and routing (run `pag-11`, before its ECO, figures below) |
| Own checks (`make signoff-own`) | reset X (RTL and netlist), scan shift of both levels and the round trip pass; targets (bank utilization, the south banks' response budget at FF, the banks' clock balance at FF) and flat timing fail (run `pag-11`) |

## Targets and results

Bench figures are from the top's sign-off run of `pag-11` (RTL of commit
`0f94e1d`); the bank's run `pag_bank-13` read the same.
Routed figures of the bank are from `signoff` on run `pag_bank-10`
(extracted parasitics, propagated clocks, flow of commit `19cd938`; runs
`pag_bank-11` to `pag_bank-13` judged the same layout again with equal
figures, `pag_bank-13` after it was built again with the flow of
`d428d0b`).
Routed figures of the top are from the `signoff` run of `pag-11` (RTL of
`0f94e1d`, flow of `afb1784`, the routed database before its ECO; drop
and power from its `--only power,ir,levels` run with the bank's run
beside it) and the own checks on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, uniform random keys | at least 1.5 records per cycle | 1.669 | bench `test=workload` |
| Rate at the minimum interval, with full drains | (for the record) | 1.572 | bench `test=workload` |
| Ingress to egress latency, uncontended | at most 18 cycles, equal for every bank | 12 on every bank; 12 register stages through each bank in the routed netlists | bench `test=latency`, `scripts/flat_timing.tcl` on run `pag-11` |
| Routed setup WNS, bank, both modes | at least 0 | +15.0 ps at SS, +201 ps at FF | run `pag_bank-10` |
| Routed hold WNS, bank, both modes | at least 0 | +23.6 ps at SS, +13.2 ps at FF | run `pag_bank-10` |
| Clock-pin slew at TT, bank | at most 60 ps | 50.5 ps | run `pag_bank-10` |
| Clock skew and insertion, bank | (for the record) | 39 ps skew, 255 ps insertion at SS (sign-off's figures) | run `pag_bank-10` |
| Router DRC, DRC deck, LVS, bank | clean | 0, pass, pass | run `pag_bank-10` |
| Static IR drop, bank | at most 1.0 % per rail | 0.74 % (worst rail) | run `pag_bank-10` |
| Routed setup WNS, top, func | at least 0 | -58.4 ps at SS (TNS -2.54 ns, 167 endpoints), +99.0 ps at TT, +190.0 ps at FF (the ECO's own estimate +5.5 ps at SS) | run `pag-11` |
| Routed hold WNS, top | at least 0 | +18.6 ps at SS, +18.9 ps at TT, +7.4 ps at FF, both modes | run `pag-11` |
| Flat timing across both levels | at least 0 | func setup -64.0 ps at SS (164 endpoints), func hold -14.2 ps at SS (82 endpoints, the south banks' responses into the hub) and -1.0 ps at FF; scan_shift met | run `pag-11`, `scripts/flat_timing.tcl` |
| Clock-pin slew at TT, top | at most 60 ps | 104.1 ps on 1 of 7,796 pins (26 pins in run `pag-10`) | run `pag-11` |
| Global route overflow, top | 0 | 0 at a 15 % track derate | run `pag-11` |
| Router DRC, top; DRC deck | 0; clean | 1 (an M6 short beside bank 1, after eight rounds); the deck passes (212 of 1,058 windows, sign-off's draw) | run `pag-11` |
| LVS, top | clean | passes | run `pag-11` |
| Static IR drop, top | at most 2.0 % per rail | VDD 1.81 %, VSS 2.05 %, both at the banks' nodes (6.06 % and 4.74 % in run `pag-10`) | run `pag-11` |
| Clock balance, banks against hub | within 40 ps | SS -5.6 to +29.1 ps; FF +9.2 to +48.6 ps (listed as a miss) | run `pag-11`, own targets check |
| Scan shift through every chain | every bit | 10 chains of the routed top and 2 of the bank flushed without error | run `pag-11`, `scripts/scan_shift_sim.sh` |
| Cells, bank | at most 40,000 | 14,768 synthesized, 20,864 placed with fill and taps | run `pag_bank-10` |
| Cells, top | at most 34,000 synthesized | 29,132 synthesized, 40,906 routed | run `pag-11` |
| SLVT share | at most 35 % of cells | bank 7.8 %, top 2.6 %, routed | own count on runs `pag_bank-10`, `pag-11` |
| Bank utilization | 52 % after routing | 52.45 % (listed as a miss) | run `pag_bank-10` |
| Channels between partitions | at most 12 um | 11.976 and 12.0 um | floorplan check on run `pag-11` |
| Block aspect and die | 2:1 | 453.72 x 226.86 um, 102,931 um2 | run `pag-04` |
| Mutants, all modules | at least 85 % | top 28 of 30 (93 %), bank 29 of 30 (97 %) | runs `pag-11`, `pag_bank-13` |
| Mutants, control logic | at least 70 % | top 19 of 20, bank 16 of 20 | runs `pag-11`, `pag_bank-13` |
| Line and branch coverage | at least 90 % | top 99.6 % and 98.6 %, bank 100 % and 100 % | runs `pag-11`, `pag_bank-13` |

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure,
and [runs/pag-11-routed.rst](runs/pag-11-routed.rst) gives the causes read
so far.

- Setup at the top: -58.4 ps at SS on the routed top before its ECO (167
  endpoints, TNS -2.54 ns), from lane 0's fourth delay-line memory's read
  data across the hub to the insert registers of banks 0 and 2, whose
  gated clock comes 19 ps before the memories'. The ECO's repair reads
  +5.5 ps on its own estimate; its reroute of 3,533 nets stopped once on
  DRT-1231 and had not finished when these figures were recorded, so
  sign-off judged the routed database without it. Each such stop restarts
  the reroute from its first round (about 30 minutes a round at the top).
- Slew: 46 pins over 320 ps at SS before the ECO, which its slew repair
  answers on its own estimate.
- The top's clock tree: one clock pin at 104 ps of slew at TT (a main-tree
  leaf of 73 um, under the 80 um at which leaves are split, with one
  register 50 um from its buffer), and port-register skew of 88 ps at SS
  against 47 ps (the ungated registers come about 58 ps after the gated
  ones). The hub's registers spread over 195 ps at SS.
- Static drop: VSS 2.05 % against 2 % at the west banks' nodes (VDD
  1.81 %), where one M7 offset can't centre a supply pair on both the west
  and the east banks' centre lines.
- Routing: one M6 short beside bank 1's west edge (net6641), left by the
  detailed router; LVS passes.
- Flat timing: func hold -14.2 ps at SS and -1.0 ps at FF on the south
  banks' responses into the hub, since the banks are now aimed 45 ps ahead
  of the hub and the south ones came out 4 to 6 ps ahead at SS; the south
  banks' minimum response budget at FF is -2.5 and -2.4 ps, and bank 2
  trails the hub by 48.6 ps at FF.
- The bank's routed utilization is 52.45 % against 52 %; three more rows
  would give 52 % without changing the die.
- The top's own cells (29,132) exceed the planned 17,000, inside the locked
  ceiling of 34,000.
- Three mutants survive at the top and five in the bank's own draw; no
  legal traffic at the ports can reveal them, for the reasons listed in
  [tb/README.rst](tb/README.rst).
- Saturation of the 40-bit counters and of SUM and COUNT is out of reach of
  a short top-level run. The bank's unit bench (`tests/pag_bank_tb.sv`)
  covers it with preloaded words, and the forwarding run raises one count
  past 2^34.

RTL freeze is declared at commit `0f94e1d`, whose last change registers
the delay line's write port (run `pag-10`'s 104 ps setup miss on the
memories' write data). What remains at the top is physical: the read path
that misses setup by 58 ps read +6.7 ps at global route with the repaired
cells legalized and +5.5 ps on the ECO's estimate, and hold, drop and the
clock tree call for no RTL change.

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
