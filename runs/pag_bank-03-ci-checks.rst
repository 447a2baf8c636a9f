Bank CI checks on bad inputs
============================

``make ci-bank`` synthesizes the bank, builds floorplan, power grid and scan
flops, places it globally and then runs ``flow/lib/ci_check.tcl`` on
``global_place.odb``.
Each check was run once on a bad copy of the input, with the same command
line that make uses, to see it fail.
The globally placed bank of run 03 served as the good database, on which
every check passes.

================ ==================================================== ==============================================
Case             Bad input                                            Check
================ ==================================================== ==============================================
unmatched        the SDC with ``set_false_path -to [get_pins          ``read_sdc_strict``
                 u_no_such_reg/D]`` added
unconstrained    the SDC without its ``set_output_delay`` lines       ``check_setup -verbose``
off grid         one SUM and COUNT macro moved 5 um west              macro grid check, ``check_placement``
overlap          the same macro moved 8.1 um west                     macro overlap check, ``check_placement``
supply           VDD rails and vias below y = 20 um removed           ``check_power_grid -net VDD``
================ ==================================================== ==============================================

The tool's lines, case by case::

   unmatched      FAIL: 2 unmatched names in build/flowlib_test/ci_bad/unmatched.sdc
   unconstrained  FAIL: check_setup: Warning: There are 247 output ports missing set_output_delay.
                  FAIL: check_setup: Warning: There are 247 unconstrained endpoints.
   off grid       FAIL: macro u_exact.g_total\[1\].u_ram.u_macro is off the placement grid
                  [ERROR DPL-0033] detailed placement checks failed.
   overlap        FAIL: macros u_exact.g_total\[0\].u_ram.u_macro and u_exact.g_total\[1\].u_ram.u_macro overlap
                  [ERROR DPL-0033] detailed placement checks failed.
   supply         [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_Left_1500/VDD at location (0.594um, 0.810um).
                  [ERROR PSM-0069] Check connectivity failed on VDD.

Each run ended with ``CI checks of pag_bank: N failures`` and exit code 1.
A missing database stops the session with an error as well, and make then
fails.

The SLVT limit was checked the same way:
``scripts/count_cells.py --max-slvt 10`` on a trial netlist with 20.8 % SLVT
printed ``SLVT share 20.8% is above 10.0%`` and returned 1, and
``make MAX_SLVT_PCT=5 report-bank`` on run 04 (8.2 % SLVT) stopped with
``pag_bank: SLVT share 8.2% is above 5.0%``.
