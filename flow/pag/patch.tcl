# Top-level settings of the local patch after the ECO (flow/lib/patch.tcl)

# The ECO keeps 5 ps of hold over its margins for the full route after it
# (cfg(eco_hold_extra) in flow/pag/clock.tcl), and that route can still
# move an endpoint by more: in run pag-20 a delay-line memory's read data
# into an egress register came back at -1.9 ps at SS, 6.9 ps under the
# ECO's repaired figure. The patch repairs hold on its own extraction to
# the margins and 2 ps for the changed nets' new wires, as the bank's
# does. Setup stays as the ECO and the Vt swap left it (no
# cfg(patch_setup_margin)), and the hold repair keeps setup at zero.
set cfg(patch_hold_margin) 2
