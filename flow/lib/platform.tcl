# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Corner name to Liberty tag, supply and temperature
set platform_corners {
  ss {tag SS voltage 0.63 temperature 100}
  tt {tag TT voltage 0.70 temperature 25}
  ff {tag FF voltage 0.77 temperature 0}
}

proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc platform_tech_lef {} {
  return $::platform_dir/lef/asap7_tech_1x_201209.lef
}

proc platform_cell_lefs {vts} {
  set lefs {}
  foreach vt $vts {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

# Return the standard-cell Liberty files of one corner for each Vt
proc platform_libs {corner vts {groups {AO INVBUF OA SIMPLE SEQ}}} {
  set tag [dict get $::platform_corners $corner tag]
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set libs {}
  foreach vt $vts {
    foreach group $groups {
      set stem $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $dates $group].lib
      if {[file exists $stem.gz]} {
        lappend libs $stem.gz
      } elseif {[file exists $stem]} {
        lappend libs $stem
      } else {
        error "no Liberty file $stem"
      }
    }
  }
  return $libs
}

# Macros ship one typical view, used at every corner
proc macro_libs {macros} {
  set libs {}
  foreach macro $macros {
    lappend libs $::platform_dir/lib/NLDM/$macro.lib
  }
  return $libs
}

proc macro_lefs {macros} {
  set lefs {}
  foreach macro $macros {
    lappend lefs $::platform_dir/lef/$macro.lef
  }
  return $lefs
}

proc corner_voltage {corner} {
  return [dict get $::platform_corners $corner voltage]
}
