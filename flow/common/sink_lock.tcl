# ===========================================================================
# sink_lock.tcl : clock sinks held in place through a legalization
# ===========================================================================
# Where the clock levels are built by script, each leaf is built over the
# registers where they stand. The legalizer after the repairs that follow
# moved registers far from their leaves: on trial AB of run 107 one
# register of the top moved 127 um, inside the repair that follows the
# tree (which moves cells off the rails that sag most), and read 84 ps of
# clock slew at TT.
# sink_lock_masters records each register's cell width before a repair;
# sink_lock holds FIRM every register whose width the repair did not
# change, a threshold swap included (so that none of them overlap), and
# sink_unlock frees them again after the legalizer has run.

proc sink_lock_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [$master getWidth]
    }
  }
  return $masters
}

proc sink_lock {masters} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name width} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getWidth] == $width && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  utl::info FLW 954 "[llength $locked] of [dict size $masters] registers held in place through legalization"
  return $locked
}

# After a repair: registers whose width the repair changed are freed for
# the legalizer; the others stay held. Returns those still held.
proc sink_free_changed {locked masters} {
  set held {}
  foreach inst $locked {
    if {[[$inst getMaster] getWidth] != [dict get $masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
    } else {
      lappend held $inst
    }
  }
  return $held
}

proc sink_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
