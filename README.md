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

![The top's own wiring after its ECO (run pag-12); the four banks, read as abstracts, are the blank areas above the hub strip](runs/pag-12-routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the chip-level
notes in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**.
The RTL, testbench, model, constraints and flow are complete at full size.

The bank partition is routed on the outline of 220.008 x 78.18 um,
streamed and gives **SIGNOFF PASS** in a whole `signoff` run (runs
`pag_bank-10` to `pag_bank-13`). Its routed utilization, 52.45 %, is over
the 52 % that sizes it. The outline with three more rows (78.99 um tall,
`11702ff`), built on the current flow as run `pag_bank-14`, did not get
there: its cells grew about 10 % (53.62 % of the taller core), mostly
hold buffers from a global route that estimated its parasitics before
the clocks were defined (fixed in `c45f44e`, not yet built again), and
its
sign-off failed on one register's port skew (63.2 ps against 47.05) and
on the cell area against the record; see
[runs/pag_bank-14-rows.rst](runs/pag_bank-14-rows.rst). The top's runs
use run `pag_bank-10`'s bank.

The top's best layout is run `pag-12`: run `pag-11`'s routed database
(RTL of `0f94e1d`, flow of `afb1784`) taken through the ECO, the Vt swap,
fill and stream with the flow of `098ae39`, on the banks of run
`pag_bank-10`. Its whole `signoff` run gave SIGNOFF FAIL with 24 checks
passed: **slack is met** at every corner in both modes (setup +1.9 ps at
SS, hold +9.1 ps at FF; run `pag-11` missed setup by 58.4 ps), and the
slack check failed only on its pending row, which no longer matched a
miss. Still open: two pins over the slew limit (408.7 and 330.7 ps
against 320), the clock tree (one clock pin at 104 ps of slew at TT
against 60, port registers spread 88.6 ps against 47.05), VSS drop 2.05 %
against 2 % at the west banks, and one M6 short beside bank 1 that the
router leaves (the deck's DRC and LVS pass). See
[runs/pag-12-eco.rst](runs/pag-12-eco.rst).

Run `pag-13` rebuilt the top with the clock tree balanced between gated
and ungated registers, the north banks aimed ahead of the south ones, the
delay-line memories aimed 120 ps ahead of the registers, and the M7 and M9
supply pairs centred on every bank; see
[runs/pag-13-clock.rst](runs/pag-13-clock.rst). Judged before its ECO
without the function checks, its **clocks, drop and routing pass** and
the deck's DRC passes (port-register skew 46.2 ps at SS, clock-pin slew 48.5 ps
at TT, VDD 1.74 % and VSS 1.70 %, no router violation), while setup
misses by 99.3 ps and hold by 10.2 ps at SS and 41 pins are over the slew
limit before the repair. Its ECO (estimate +5.0 ps of setup and
+15.1 ps of hold at SS, slow nets into the banks buffered too) was
killed for want of memory in its first routing round, with the bank's
own ECO, a CI run and a sign-off beside it, and has to run again.

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written |
| Reference model and directed cases | written, self-test in CI |
| RTL, both levels, `EXACT_WAYS` = 1 | complete, all bench runs pass; frozen at `0f94e1d` (see below) |
| Testbench, 12 runs | passes, mutants and coverage above the bars at both levels, all three in CI |
| Constraints, both levels and both modes | written, `signoff --early` passes at both levels; partition budgets generated and checked in CI |
| Bank to GDS | routed and streamed, SIGNOFF PASS (27 checks pass, run `pag_bank-13`); utilization 52.45 % against 52 %; the taller outline on the current flow failed (run `pag_bank-14`) |
| Top to GDS | routed, repaired, filled and streamed; slack met; `signoff` open on electrical, clocks, drop and routing (run `pag-12`) |
| Own checks (`make signoff-own`) | reset X (RTL and netlist), scan shift of both levels and the round trip pass; targets (bank utilization, the south banks' response budget at FF, bank 2's clock at FF) and flat timing (hold at SS on the south banks' responses) fail (run `pag-12`) |

## Targets and results

Bench figures are from the top's sign-off run of `pag-12` (RTL of commit
`0f94e1d`); the bank's run `pag_bank-13` read the same.
Routed figures of the bank are from `signoff` on run `pag_bank-10`
(extracted parasitics, propagated clocks, flow of commit `19cd938`; runs
`pag_bank-11` to `pag_bank-13` judged the same layout again with equal
figures, `pag_bank-13` after it was built again with the flow of
`d428d0b`).
Routed figures of the top are from the whole `signoff` run of `pag-12`
(RTL of `0f94e1d`, flow of `afb1784` up to detailed routing and of
`098ae39` from the ECO on) and the own checks on the same layout (scripts
of `3edb1d0`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, uniform random keys | at least 1.5 records per cycle | 1.669 | bench `test=workload` |
| Rate at the minimum interval, with full drains | (for the record) | 1.572 | bench `test=workload` |
| Ingress to egress latency, uncontended | at most 18 cycles, equal for every bank | 12 on every bank; 12 register stages through each bank in the routed netlists | bench `test=latency`, `scripts/flat_timing.tcl` on run `pag-12` |
| Routed setup WNS, bank, both modes | at least 0 | +15.0 ps at SS, +201 ps at FF | run `pag_bank-10` |
| Routed hold WNS, bank, both modes | at least 0 | +23.6 ps at SS, +13.2 ps at FF | run `pag_bank-10` |
| Clock-pin slew at TT, bank | at most 60 ps | 50.5 ps | run `pag_bank-10` |
| Clock skew and insertion, bank | (for the record) | 39 ps skew, 255 ps insertion at SS (sign-off's figures) | run `pag_bank-10` |
| Router DRC, DRC deck, LVS, bank | clean | 0, pass, pass | run `pag_bank-10` |
| Static IR drop, bank | at most 1.0 % per rail | 0.74 % (worst rail) | run `pag_bank-10` |
| Routed setup WNS, top | at least 0 | +1.9 ps at SS, +132.6 ps at TT, +203.2 ps at FF in func (TNS 0); scan_shift +6.28 ns at SS | run `pag-12` |
| Routed hold WNS, top | at least 0 | +20.3 ps at SS, +20.2 ps at TT, +9.1 ps at FF, both modes | run `pag-12` |
| Slew, top | at most 320 ps | 408.7 ps at SS on 2 pins, 383.8 ps at TT and 370.9 ps at FF on 1 (listed as a miss) | run `pag-12` |
| Flat timing across both levels | at least 0 | func setup +1.9 ps at SS; func hold -13.6 ps at SS (16 endpoints, the south banks' responses into the hub) and +1.7 ps at FF; scan_shift hold -4.6 ps at FF (1 endpoint) | run `pag-12`, `scripts/flat_timing.tcl` |
| Clock-pin slew at TT, top | at most 60 ps | 104.0 ps on 1 of 7,796 pins | run `pag-12` |
| Port-register skew, top | within 47.05 ps of the mean | 88.6 ps at SS (4 of 724), 68.8 at TT, 57.8 at FF | run `pag-12` |
| Global route overflow, top | 0 | 0 at a 15 % track derate | run `pag-11` (the layout of `pag-12`) |
| Router DRC, top; DRC deck | 0; clean | 1 (an M6 short beside bank 1); the deck passes (212 of 1,058 windows, sign-off's draw) | run `pag-12` |
| LVS, top | clean | passes | run `pag-12` |
| Static IR drop, top | at most 2.0 % per rail | VDD 1.81 %, VSS 2.05 %, both at the banks' nodes | run `pag-12` |
| Clock balance, banks against hub | within 40 ps | SS -5.0 to +29.4 ps; FF +9.6 to +48.7 ps (listed as a miss) | run `pag-12`, own targets check |
| Scan shift through every chain | every bit | 10 chains of the routed top and 2 of the bank flushed without error | run `pag-12`, `scripts/scan_shift_sim.sh` |
| Cells, bank | at most 40,000 | 14,768 synthesized, 20,864 placed with fill and taps | run `pag_bank-10` |
| Cells, top | at most 34,000 synthesized | 29,132 synthesized, 41,272 routed | run `pag-12` |
| SLVT share | at most 35 % of cells | bank 7.8 %, top 2.8 %, routed | own count on runs `pag_bank-10`, `pag-12` |
| Bank utilization | 52 % after routing | 52.45 % (listed as a miss) | run `pag_bank-10` |
| Channels between partitions | at most 12 um | 11.976 and 12.0 um | floorplan check on run `pag-12` |
| Block aspect and die | 2:1 | 453.72 x 226.86 um, 102,931 um2 | run `pag-04` |
| Power, top | (for the record) | 474.9 mW at TT | run `pag-12` |
| Mutants, all modules | at least 85 % | top 28 of 30 (93 %), bank 29 of 30 (97 %) | runs `pag-12`, `pag_bank-13` |
| Mutants, control logic | at least 70 % | top 19 of 20, bank 16 of 20 | runs `pag-12`, `pag_bank-13` |
| Line and branch coverage | at least 90 % | top 99.6 % and 98.6 %, bank 100 % and 100 % | runs `pag-12`, `pag_bank-13` |

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure;
[runs/pag-12-eco.rst](runs/pag-12-eco.rst) and
[runs/pag-13-clock.rst](runs/pag-13-clock.rst) give the causes read so
far.

- Slew at the top: two pins over 320 ps in run `pag-12`. The ECO's slew
  buffering put a BUFx4f at the driver of a net that crosses bank 0, and
  skipped every bank pin in its list; it now uses a BUFx12f and finds the
  banks' pins (`7a3e222`, not yet run on a layout that sign-off judged).
- The top's clock tree in run `pag-12` (run `pag-11`'s): one clock pin at
  104 ps of slew at TT, port registers spread 88.6 ps against 47.05, the
  ungated registers about 50 ps after the gated ones. Run `pag-13`
  balances them and passed the clocks check before its ECO (46.2 ps at
  SS, 0.9 ps inside the limit, and 48.5 ps of clock-pin slew).
- Static drop: VSS 2.05 % against 2 % at the west banks' nodes on run
  `pag-11`'s grid. The re-aimed grid read 1.74 % and 1.70 % in a trial
  on that layout and again in run `pag-13`, before its ECO.
- Routing: one M6 short beside bank 1's west edge (net6641), the same in
  runs `pag-11` and `pag-12`; LVS and the deck's DRC pass. Run `pag-13`
  routed without it, before M6 was reserved 0.2 um past the banks' edges
  (`3c20a11`, not yet run).
- Run `pag-13` has no ECO'd layout: its ECO was killed for want of memory
  and has to run again, and its layout has not been judged whole (the
  function checks were left out before the ECO; the RTL is that of run
  `pag-12`, where they pass). Its
  delay-line memories lead the registers by about 200 ps, and their read
  data into the insert registers missed hold by 10.2 ps before the ECO.
- Flat timing: func hold -13.6 ps at SS on the south banks' responses
  into the hub, and -4.6 ps at FF on one scan_shift path; the south banks'
  minimum response budget at FF is -2.5 and -2.4 ps, and bank 2 trails the
  hub by 48.7 ps at FF. Run `pag-13` aims the north banks 30 and 20 ps
  ahead of the south ones, which moves the south banks later.
- Every stage after the tree read the SDC before its parasitics until
  `3edb1d0`, so the port delays of runs up to `pag-12` counted, inside the
  flow and the own checks, from a register chosen on bare wires; sign-off
  was not affected. `3edb1d0` then estimated global route's parasitics
  before the clocks were defined, which `c45f44e` mends; run `pag-13`'s
  global route ran in that order.
- The bank's routed utilization is 52.45 % against 52 % (run
  `pag_bank-10`). Three more rows (`11702ff`) on the current flow gave
  53.62 % in run `pag_bank-14`, whose sign-off failed on one register's
  port skew (63.2 ps) and on the cell area against the record. Its global
  route estimated the parasitics before any clock was defined (since
  `3edb1d0`), timed the clock nets as signal nets, and put in 5,462 hold
  buffers; with the clocks defined first (`c45f44e`), the same stage on
  the same tree put in 817. The bank has not been built again with it.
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
memories' write data). Run `pag-12` met setup and hold with that RTL, and
what remains at the top is physical: slew, the clock tree, drop and one
router short call for no RTL change.

The partition outline is not final. Run `pag_bank-10`'s outline, 220.008
x 78.18 um (core 16,846 um2), routed at 52.45 %; three more rows (78.99
um, core 17,023 um2) would give 51.9 % on that run's cells, but run
`pag_bank-14` on the current flow grew its cells to 53.62 % of the
taller core. The die, 453.72 x 226.86 um (102,931 um2), stays as it is
either way: the hub strip below the south banks gets lower.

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
