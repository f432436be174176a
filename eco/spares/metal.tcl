# ==============================================================================
# metal.tcl  -  metal-only change wired from spare cells
# ==============================================================================

source $::env(FLOW_SETUP_TCL)
source $::env(PROJECT_DIR)/scripts/read_layout.tcl
source $::env(PROJECT_DIR)/eco/status_flags/common.tcl

read_layout $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set block [ord::get_db_block]
set start_time [clock seconds]

# Every cell and the fill stay where they are. The global router is opened
# before the first edit so that it sees every changed net.
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/channels.tcl

# The changed nets are routed on MIN_ROUTING_LAYER to ECO_TOP_LAYER (by
# default MAX_ROUTING_LAYER), so that a change can leave the masks above it
# as they are
set eco_top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : $::env(MAX_ROUTING_LAYER)}]
read_guides $::env(ECO_GUIDES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$eco_top_layer
global_route -start_incremental

set instances_before [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Change file
# ------------------------------------------------------------------------------

# Lines of the change file:
#   net NAME               a new net
#   connect INST PIN NET   the pin leaves its net and joins NET
set changed [dict create]
set line_number 0
foreach line [split [read [open $::env(ECO_CHANGE)]] "\n"] {
  incr line_number
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    net {
      if {[llength $line] != 2} {
        stop "line $line_number: net takes one name"
      }
      set net [odb::dbNet_create $block [lindex $line 1]]
      if {$net eq "NULL"} {
        stop "line $line_number: net [lindex $line 1] exists"
      }
      dict set changed [$net getName] $net
    }
    connect {
      if {[llength $line] != 4} {
        stop "line $line_number: connect takes an instance, a pin and a net"
      }
      lassign [lrange $line 1 end] inst_name pin_name net_name
      set inst [$block findInst [odb_name $inst_name]]
      if {$inst eq "NULL"} {
        stop "line $line_number: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        stop "line $line_number: $inst_name has no pin $pin_name"
      }
      set net [find_net $net_name]
      set old [$iterm getNet]

      # Spares and their tie nets are marked do-not-touch, which forbids the
      # edit, so the mark is lifted around it and set again
      set marked {}
      foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend marked $object
        }
      }
      if {$old ne "NULL"} {
        dict set changed [$old getName] $old
        $iterm disconnect
      }
      $iterm connect $net
      dict set changed [$net getName] $net
      foreach object $marked {
        $object setDoNotTouch 1
      }
      puts "METAL: $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
    }
    default {
      stop "line $line_number: unknown command [lindex $line 0]"
    }
  }
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

dict for {name net} $changed {
  if {[$net isSpecial]} {
    stop "net $name is a supply net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "METAL: [dict size $changed] nets routed again, guides on $::env(MIN_ROUTING_LAYER) to $eco_top_layer"
global_route -end_incremental

# Every other net loses its guides, so the detailed router keeps its wires as
# they are and routes only the changed nets. With all guides kept it moved
# neighbouring nets onto Metal5 (run r58), a lower top layer stops at their
# guides above it (DRT-0155), and guides cut at that layer are no longer
# connected (DRT-0218, run r59).
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && [llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
}
puts "METAL: guides of $cleared other nets cleared"
detailed_route -output_drc $::env(ECO_WORK)/metal_drc.rpt -droute_end_iter 64 -verbose 1

dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    stop "net $name is left without wires"
  }
}

# A diode would be a new cell, which a metal-only change cannot add
set antennas [check_antennas]
if {$antennas > 0} {
  stop "$antennas nets break the antenna rule, and no diode can be added"
}
if {[llength [$block getInsts]] != $instances_before} {
  stop "the instance count changed from $instances_before to [llength [$block getInsts]]"
}

write_db $::env(ECO_OUT)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)
puts [format "METAL: change took %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
