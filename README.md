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

![The whole block from its merged GDS (run pag-19, release 1.0): the four bank partitions (outlined), each with ten 128x64 and two 64x256 memories (blue), above the hub strip and its eight delay-line memories; signal wires M2 to M7, supply straps left out](runs/pag-19-block.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the chip-level
notes in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.0** is commit `21dbf2e` on main, whose design, constraints
and flow are those of `2f726b7` (a release is named by its commit, since
only main reaches a clone); see [doc/release.rst](doc/release.rst). Both
levels were signed off from one clean build (`make signoff` in a fresh
clone, `build/` a new, empty link, the Makefile's 12 threads, no stage
held with `-o` and no database copied in): the bank, run `pag_bank-17`,
**SIGNOFF PASS** (28 checks, 29 with `--release`); the top, run `pag-19`,
**SIGNOFF PASS** (29 checks, 30 with `--release`); **OWN CHECKS PASS**;
**HANDOFF CHECK PASS** (22 items). The figures below are that build's.

Found after release 1.0, and fixed in the flow since:

- A second build of `21dbf2e` on another machine of the same kind failed
  the bank's sign-off (setup -6.48 ps at SS, port-register skew 72.2 ps
  against 47.05). The builds parted at the tree stage's mirroring, whose
  result follows the size of the process environment, not the host
  ([runs/pag_bank-18-hosts.rst](runs/pag_bank-18-hosts.rst)). Release 1.0's
  sign-off holds for its own layout, not for the recipe on another
  machine.
- The own targets check, reading every budgeted pin, fails on release
  1.0's layout at the banks' `rst_n` (640.9, 548.4 and 533.3 ps against
  520 at SS at `u_bank2`, `u_bank3`, `u_bank0`).
- The hand-off SDC files source the sign-off tool's `sdc.tcl` from
  outside the hand-off folder, and the hand-off check and the own flat
  timing check left the registers behind open clock gates untimed in
  `scan_shift` (flat `scan_shift` hold with them timed: +4.7, +9.1 and
  +1.0 ps at SS, TT and FF, still passing).

**Release 1.1** is in progress and **not released**: the block is not
signed off. Its newest build is run `pag-22`, `make signoff` in a fresh
clone of `242050d` with `build/` a new, empty link, at the Makefile's 12
threads, every stage started by `make`
([runs/pag-22-clean.rst](runs/pag-22-clean.rst)). What release 1.1
changes is in [doc/release.rst](doc/release.rst); the stages its builds
have reached are below.

| Level | Run | Stage reached | Verdict |
|---|---|---|---|
| `pag_bank` | `pag_bank-22`, the bank of run `pag-22` (its swapped, patched, patched2 and final databases byte-equal to run `pag_bank-19`'s) | GDS, views, sign-off | **SIGNOFF PASS**, 27 checks, the record not applicable; run `pag_bank-19`, the same layout, 28 and 29 with `--release`, the record compared |
| `pag` | `pag-22`, on that bank | detailed route running at landing | not judged |
| `pag` | `pag-20`, build state at `1a3900f`, its folder no longer on the machine ([runs/pag-20-clean.rst](runs/pag-20-clean.rst)) | ECO and Vt swap done; the patch route stopped on a pin without an access point, and its retries in the same session carried the stopped attempt's markers (907 left) | not judged |

The top does not sign off. A build of `ec03fc4` on two other machines
reached the top's sign-off and failed it on one short that no pending
row covers: M7, between `g_bank[2].u_capture.rsp_dr_count[10]` and
`net18313` at (181.008, 95.600) um (`pag:lvs:shorts`: 1;
`pag:routing:shorts`: 1; `pag:routing:rules/Short/M7`: 3 markers). That
build is of the last top layout that was finished; the last top that was
signed off is release 1.0's (`21dbf2e`, design and flow of `2f726b7`).
The short is open: no top layout has yet been finished with the flow's
changes for it, which are these. The patch stage routes again the nets
of each marker between nets that the ECO's route left, and stops on any
marker between nets that its own route leaves, or on a pin without an
access point, listing the nets to route again;
`flow/lib/patch_sessions.sh` then runs the stage again in a fresh session
with those nets, four sessions at most. The bank's patch rounds run this
way in one session each and write the databases of run `pag_bank-19`
byte for byte (runs `pag_bank-20`, `pag_bank-21` and `pag_bank-22`).

The bank of release 1.1 ([runs/pag_bank-19-clean.rst](runs/pag_bank-19-clean.rst)):
setup WNS +47.0, +183.2 and +233.3 ps at SS, TT and FF, hold +11.5, +7.5
and +2.5 ps in both modes, port-register skew 21.0 ps at SS, IR drop
0.71 % (VDD) and 0.67 % (VSS), 98.8 mW, 16,953 routed cells with 740 hold
buffers (release 1.0: 17,735 and 1,537). Until the top is signed off,
release 1.1 is not released, and the own checks and the hand-off check
have not run on it.

The top of run `pag-20` after its ECO's full route (no router marker):
setup WNS +1.8, +129.6 and +194.6 ps at SS, TT and FF, hold -1.9 ps at SS
(a delay-line read into an egress register) and -0.2 ps at FF (a bank
input read with its 5 ps margin), on the flow's extraction. The top's
patch stage now repairs those (+3.0 and +2.4 ps with 4 buffers on its
extraction), and sizing met `u_bank3/rst_n`'s budget (530.1 to 477.9 ps
at SS with ideal clocks) with no chain; its route is the open step.

The figures below name their runs, and [runs/README.rst](runs/README.rst)
gives each run's commits.

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written; the specification's measured sizes and the integration notes' clock insertion and power from the clean build |
| Reference model and directed cases | written, self-test in CI |
| RTL, both levels, `EXACT_WAYS` = 1 | complete, all bench runs pass; frozen at `0f94e1d` but for the skid FIFO's gates (`375d00a`) and the bank's registered memory selects (`f9d7ca7`, see below) |
| Testbench, 12 runs | passes, mutants and coverage above the bars at both levels, all three in CI |
| Constraints, both levels and both modes | written, `signoff --early` passes at both levels; partition budgets generated and checked in CI |
| Bank to GDS | clean build, run `pag_bank-17`: SIGNOFF PASS (28 checks), and with `--release` (29); utilization 50.51 % |
| Top to GDS | clean build, run `pag-19`: SIGNOFF PASS (29 checks), and with `--release` (30, the record compared) |
| Own checks (`make signoff-own`) | on runs `pag_bank-17` and `pag-19`: all passed as they then stood; the targets check as it now stands fails there on the banks' `rst_n` |
| Hand-off views (`make handoff`, `make check-handoff`) | release 1.0's: HANDOFF CHECK PASS, 22 items, as the check then stood; written again from that build with resolved SDC files: 27 items pass |
| Release 1.0 | commit `21dbf2e`, [doc/release.rst](doc/release.rst) |
| Release 1.1 | in progress, not released: the bank signed off; the top's M7 short open, a new clean build (run `pag-22`) in the top's detailed route (see above) |

## Targets and results

Bench, coverage and mutant figures are from the top's sign-off run of
`pag-19` (RTL of commit `375d00a`); the bank's runs read the same.
Routed figures are from the clean build: the bank's from the whole
`signoff` run of `pag_bank-17` (stages of `9463af9`), the top's from that
of `pag-19` (stages of `2f726b7`), and the own checks on the same two
layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, uniform random keys | at least 1.5 records per cycle | 1.669 | bench `test=workload` |
| Rate at the minimum interval, with full drains | (for the record) | 1.572 | bench `test=workload` |
| Ingress to egress latency, uncontended | at most 18 cycles, equal for every bank | 12 on every bank; 12 register stages through each bank in the routed netlists | bench `test=latency`, `scripts/flat_timing.tcl` on run `pag-19` |
| Routed setup WNS, bank, both modes | at least 0 | +10.9 ps at SS, +199.7 ps at TT, +246.4 ps at FF (FF to the outputs; between registers +274.5 ps); scan_shift +6.71 ns at SS | run `pag_bank-17` |
| Routed hold WNS, bank, both modes | at least 0 | +10.9 ps at SS, +11.1 ps at TT, +4.6 ps at FF | run `pag_bank-17` |
| Clock-pin slew at TT, bank | at most 60 ps | 37.0 ps | run `pag_bank-17` |
| Port-register skew, bank | within 47.05 ps of the mean | 23.6 ps at SS, 18.8 at TT, 16.5 at FF | run `pag_bank-17` |
| Router DRC, DRC deck, LVS, bank | clean | 0, pass, pass | run `pag_bank-17` |
| Static IR drop, bank | at most 1.0 % per rail | VDD 0.70 %, VSS 0.68 % | run `pag_bank-17` |
| Routed setup WNS, top | at least 0 | +12.1 ps at SS, +149.0 ps at TT, +213.8 ps at FF in func; TNS 0; scan_shift +6.40 ns at SS | run `pag-19` |
| Routed hold WNS, top | at least 0 | +4.7 ps at SS, +9.3 ps at TT, +1.0 ps at FF, both modes | run `pag-19` |
| Slew, top | at most 320 ps | 292.9 ps at SS, 288.7 ps at TT, 288.7 ps at FF | run `pag-19` |
| Flat timing across both levels | at least 0 | func setup +12.1, +158.8, +213.2 ps and hold +4.7, +9.1, +1.0 ps at SS, TT, FF; scan_shift hold +1.7, +11.0, +1.2 ps; worst path of each class in [runs/pag-19-flat-timing.txt](runs/pag-19-flat-timing.txt) | run `pag-19`, `scripts/flat_timing.tcl` |
| Clock-pin slew at TT, top | at most 60 ps | 47.9 ps | run `pag-19` |
| Port-register skew, top | within 47.05 ps of the mean | 34.2 ps at SS, 37.0 at TT, 38.9 at FF | run `pag-19` |
| Global route overflow, top | 0 | 0 at a 15 % track derate; the patch's incremental route of 53 nets: no congested grid cell | runs `pag-18` (route), `pag-19` (patch) |
| Router DRC, top; DRC deck | 0; clean | 0 in sign-off's routing check; the deck passes on the merged GDS | run `pag-19` |
| LVS, top | clean | passes | run `pag-19` |
| Static IR drop, top | at most 2.0 % per rail | VDD 1.70 % at bank 0, VSS 1.73 % at bank 3 | run `pag-19` |
| Clock balance, banks against hub | within 40 ps | SS -22.3 to +1.4 ps; FF +8.6 to +28.6 ps | run `pag-19`, own targets check |
| Partition port budgets, all four banks | every row of the budgets, both modes: at most 520 ps at SS in `func` (`scan_in` 5000 in `scan_shift`); at least 35 and 0 ps at FF | `req_` 303.3 to 484.3 ps, `rsp_` 122.4 to 249.3 ps at SS; `req_` 35.9 to 61.0 ps, `rsp_` 0.4 to 26.7 ps at FF; `rst_n` 456.3 to 640.9 ps at SS, over at three banks | run `pag-19`, own targets check as it now stands |
| Scan shift through every chain | every bit | 10 chains of the routed top and 2 of the bank flushed without error | run `pag-19`, `scripts/scan_shift_sim.sh` |
| Cells, bank | at most 40,000 | 14,768 synthesized, 20,577 routed before fill (2,830 taps included), 1,537 of them hold buffers (run `pag_bank-15`: 22,950 and 3,989) | run `pag_bank-17` |
| Cells, top | at most 34,000 synthesized | 30,169 synthesized, 35,084 placed, 42,187 routed, of which 4,641 hold buffers; block 113,127 routed (10,789 hold buffers), 96,512 placed (estimate about 97,000) | runs `pag-18`, `pag-19`, `scripts/cells_by_unit.py` |
| SLVT share | at most 35 % of cells | top 4.8 %, bank 9.1 %, routed | own targets check on run `pag-19` |
| Bank utilization | 52 % after routing | 50.51 % | run `pag_bank-17` |
| Channels between partitions | at most 12 um | 11.976 and 12.0 um | own targets check on run `pag-19` |
| Block aspect and die | 2:1 | 453.72 x 226.86 um, 102,931 um2 | run `pag-04` |
| Power | (for the record) | block 476.3 mW at TT, of which 98.9 mW in each bank; the macros' share rests on assumed figures | runs `pag-19`, `pag_bank-17` |
| Mutants, all modules | at least 85 % | top 28 of 30 (93 %), bank 29 of 30 (97 %) | runs `pag-19`, `pag_bank-17` |
| Mutants, control logic | at least 70 % | top 19 of 20, bank 16 of 20 | runs `pag-19`, `pag_bank-17` |
| Line and branch coverage | at least 90 % | top 99.6 % and 98.6 %, bank 100 % and 100 % | runs `pag-19`, `pag_bank-17` |

## Open items

Release 1.0 has no check open as its checks then stood. Since then the
own targets check, reading every budgeted pin, fails on its layout at the
banks' `rst_n`, and a second build of its commit failed the bank's
sign-off (see Status). These are fixed in the flow for release 1.1, and
stand proven only once its clean build passes:

- The tree stage's mirroring followed the process environment; the flow
  now mirrors by a fixed order (run `pag_bank-18`).
- The bank's reset register reached the memories' pins; the selects now
  come from kept flops of their own.
- The exact table's gated registers trailed the ungated ones by up to
  57.6 ps at SS on extracted wires (runs `pag_bank-16`, `pag_bank-17`),
  behind a root net routed round the key memory; a clock gate now gets a
  copy for its registers in a memory channel, and the flow stops on
  port-register skew over 5 % of the period at any corner.
- The bank's ECO repaired hold to 5 ps on every endpoint, and nothing read
  the route after it; the bank now takes the patch stage on the final
  extraction.
- The patch stage's budget sizing read only scalar pins and had an
  absolute hold guard; it now reads every row, bus bits included, and bars
  only a change that takes a pin further under its floor. A pin that
  sizing leaves late gets a buffer chain of its own (the banks' `rst_n`:
  sizing alone reached 557.6 ps at `u_bank2`, the chain 483 ps on
  placement estimates in a trial on run `pag-18`'s layout).
- The hand-off SDC files are written resolved, and the hand-off, flat
  timing and targets checks read the kit's clock gates as sign-off does.

Still open, with the runs that read them:

- Hold buffers at the top: its ECO repairs hold to 5 ps over the SDC's
  uncertainty on every endpoint (in run `pag_bank-16` a full route moved
  41 endpoints by up to 3.8 ps); in run `pag-18` it added 1,900 hold
  buffers, of 4,641 in the top, and 1,806 in run `pag-20`. Since
  `b37ba51` the top's patch repairs hold after that route as well, so the
  extra 5 ps could go, but `flow/pag/clock.tcl` (whose comment on it,
  "since the patch repairs no hold", is now out of date) is in every back
  stage's stamp, and the change waits for a build of the top from its
  tree. The block has 113,127 routed cells against the estimate of
  about 97,000 placed (96,512 placed).
- The top's ECO routes every net again: 86 minutes at 12 threads in run
  `pag-18`, its longest stage.
- The partition budgets' setup side is met by the patch stage after the
  route, not where it arises: the placement and tree stages read only the
  hold side.
- The hold margins at FF are thin though met: +1.0 ps at the top (a skid
  FIFO's head register to the tracker) and +4.6 ps in the bank (release
  1.0).
- One set of RC rules serves every corner, so the three SPEF files of
  each level are the same extraction.
- The SRAM macros have typical-only timing views, no power in Liberty and
  no layout in the kit: they are empty cells in both GDS files, as
  sign-off's LVS notes, and their timing, power and IR drop are estimates.
- The top's own cells (30,169) exceed the planned 17,000, inside the locked
  ceiling of 34,000.
- Three mutants survive at the top and five in the bank's own draw; no
  legal traffic at the ports can reveal them, for the reasons listed in
  [tb/README.rst](tb/README.rst).
- The scoreboard (`tb/pag_tb_scoreboard.sv`) fails a record that carries
  `insert` and appears on its lane after the other lane's marker of its
  interval has left. The specification allows one there: a record that
  entered its egress queue before the ingress stopped can carry `insert`
  and leave after the flip. Every bench run passes, so none has produced
  that case (found by reading, not run).
- Saturation of the 40-bit counters and of SUM and COUNT is out of reach of
  a short top-level run. The bank's unit bench (`tests/pag_bank_tb.sv`)
  covers it with preloaded words, and the forwarding run raises one count
  past 2^34.
- The flow's own stages read the kit's clock gates as shipped; they time
  `func` only, with `scan_en` left free, where that reading is right.
- Repeated code: the mending of the kit's clock-gate arcs stands in three
  scripts (`scripts/check_targets.tcl`, `scripts/flat_timing.tcl`,
  `scripts/check_handoff.tcl`), and the targets check repeats the flow's
  library loading. One shared procedure belongs in a file of its own; the
  targets check is an input of the top's ECO stage, so the change waits
  for a build that runs that stage again.
- The own targets check lists rather than judges three kinds of bank pin,
  and each rule has a weak side: a pin counts as tied for any constant at
  it, a tie cell's or case analysis's; a false path counts when the SDC
  names the bank pin, without matching the exception's other points; and
  a pin without a path in `scan_shift` but with one in `func` is put down
  to `scan_en` without tracing it (none such remains on release 1.0's
  layout with the clock gates mended). It reads the SDC back from
  `write_sdc` and expects names in braces.
- The patch's clock-pin list counts the memories' clock pins, which
  sign-off does not judge (79 ps at TT in the bank), so each patch round
  moves those buffers to their pins' centre and the legalizer sets them
  back.
- The patch stage's route at the top stopped on a pin without an access
  point in run `pag-20` (DRT-1231, the SE pin of
  `g_bank[0].u_capture.cm_bytes[54]`, in all three attempts), and each
  retry in the same session started with the stopped attempt's markers
  (907 left after twelve rounds); the likely cause, not proven, is the
  router's state within the session. Since `c44311c` the stage routes
  once a session: a stop lists the nets to route again (that cell's and
  its neighbours', or a marker's), and `flow/lib/patch_sessions.sh` runs
  the stage again in a fresh session with them, four sessions at most.
  On the bank (run `pag_bank-21`) a first session cut to one round
  stopped on 38 markers with 15 nets listed, and the fresh session routed
  clean; that session also had twelve rounds, so the run does not show
  how much the listed nets did
  ([runs/pag_bank-21-patch-sessions.rst](runs/pag_bank-21-patch-sessions.rst)).
- The top's M7 short of the build of `ec03fc4` (see the status) is open,
  with its checks `pag:lvs:shorts` (1), `pag:routing:shorts` (1) and
  `pag:routing:rules/Short/M7` (3): no top layout has run the patch stage
  since it changed. Run `pag-22`, a clean build of `242050d`, was in the
  top's detailed route at landing, ahead of the ECO, the Vt swap, the
  patch, the fill, the views and sign-off
  ([runs/pag-22-clean.rst](runs/pag-22-clean.rst)); on this machine a
  clean build of the whole block takes longer than one session (the
  bank's route 1.8 times run `pag_bank-19`'s). Whether the top's patch
  route comes out clean, and in how many sessions, is not known; if four
  sessions leave markers between nets, the stage stops before sign-off
  with them named.
- The flow's `worst_slack_at` (`flow/lib/backend.tcl`) takes the first
  path that `find_timing_paths -group_path_count 1` returns, one for each
  of `clk` and `clk_axi`; unless those come sorted by slack, a worse path
  of the second group is missed (found by reading, not measured). The Vt
  swap's hold stop now takes the worst over every group; the flow's slack
  lines still use the procedure, which is in every stage's stamp.
- A detailed route of the top takes 20 to 29 GB (the patch stage's route
  peaked at 28.7 GB), and the router check of the bank's fill stage
  25 GB: two of them do not fit side by side on a 47 GB machine.
  `make signoff` runs the bank's sign-off beside the top's build, after
  the bank's fill.

RTL freeze was declared at commit `0f94e1d`, whose last change registers
the delay line's write port (run `pag-10`'s 104 ps setup miss on the
memories' write data). One change followed it, `375d00a`: the skid
FIFOs' clock gates take no enable from the pop. Run `pag-13` missed setup
there by 20.2 ps after its ECO and trial `pag-14` by 81.9 ps at global
route, and splitting the gates made it worse. The function checks gave
the same figures before and after it (1.669 and 1.572 records per cycle,
latency 12), and coverage and mutants passed. The signed-off layouts of
both levels of release 1.0 carry the RTL of `375d00a`. Release 1.1
changes the bank's RTL once more (`f9d7ca7`): the sweep select, the
counters' read enable and their scrub select come from kept flops of
their own, which hold the old value in every cycle (proved by induction);
the bench, mutants and coverage give the same figures.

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
| `doc/` | specification, interface, design review, integration notes, own checks, release notes |
