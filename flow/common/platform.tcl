# ASAP7 views, corners and wire values shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# LVT carries the design; SLVT is open to the repairs
set cell_flavors {L SL}
set flavor_names {L LVT R RVT SL SLVT}

# library corners: slow is timed for setup, fast for hold
set corner_tags {slow SS fast FF typical TT}

# Weak cells stay out of the repairs to ease routing. Scan flops stay free
# for sizing, since the plain flops are swapped for them before placement.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DHL* DLL*}

set memory_masters {fakeram_256x128 fakeram7_64x256}

proc read_platform_lefs {} {
  global platform_dir tech_lef cell_flavors memory_masters
  read_lef $tech_lef
  foreach flavor $cell_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Every cell family of each flavor at one corner, then the memories.
# The memories have a typical view only, which the constraints derate.
# With several corners in the session, each library is read for its own.
proc read_platform_liberty {corner {session_corner ""}} {
  global lib_dir cell_flavors corner_tags flavor_names memory_masters
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavor $cell_flavors {
    set vt [dict get $flavor_names $flavor]
    foreach family {AO INVBUF OA SIMPLE} {
      lappend files [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*] 0]
    }
    lappend files [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib*] 0]
  }
  foreach master $memory_masters {
    lappend files $lib_dir/$master.lib
  }
  foreach file $files {
    if {$session_corner eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $session_corner $file
    }
  }
  return $files
}

proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc apply_dont_use {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
# They get M7's ohms a square, the closest figure the kit has.
proc set_upper_layer_resistance {} {
  set tech [ord::get_db_tech]
  set ohms [[$tech findLayer M7] getResistance]
  foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance $ohms
  }
  return $ohms
}
