# Top-level settings of the repair on extracted wires

# Balance the banks' clock against the hub's registers on the routed,
# extracted wires, before the repair. The clock tree stage aims the banks'
# registers 70 ps ahead of the hub's on placement estimates. On run
# pag-17's routed wires the banks' mean register arrival minus the hub's
# came to -40.5, -28.6, -58.1 and -28.3 ps at SS (u_bank0 to u_bank3) and
# -9.9, +0.6, -5.4 and +20.8 ps at FF, against the specification's 40 ps
# either way: the four banks spread over about 30 ps at each corner, which
# no single aim on estimates can place. The ECO measures each bank at SS
# and FF as the project's own clock check does (scripts/check_targets.tcl,
# on the routed bank and the routed top, one corner a session), and adds
# or removes delay buffers ahead of each bank's clock buffer, so that the
# worse of its two corners comes nearest to zero. A buffer's delay at each
# corner is measured on the branch's own delay buffers. The new wires are
# routed with the rest in the ECO's route.
set cfg(eco_balance_blocks) 1
set cfg(eco_balance_corners) {ss ff}
# The routed bank, its extracted wires (a corner in place of %s) and its
# SDC, from which the bank's mean register arrival is measured
set cfg(eco_balance_bank) {build/pag_bank/final.odb build/pag_bank/final_%s.spef constraints/pag_bank_func.sdc}
# At most this many buffers added ahead of one bank, and a change only
# where it gains at least this much (ps) on the worse corner
set cfg(eco_balance_max_buffers) 3
set cfg(eco_balance_gain) 3.0
