# Fujairah-ITS hand-off views read back by the timer

source flow/settings.tcl
set check $::env(CHECK)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set libraries [expr {$corner eq "ss" ? $liberty_files : $fast_liberty_files}]

proc verdict {passed text} {
  puts "handoff_check: [expr {$passed ? "PASS" : "FAIL"}] $::check $text"
  if {!$passed} {
    exit 1
  }
}

# Read the kit, the macros and any view of the block, then link a netlist
proc load_design {netlist top {block_lef ""} {block_lib ""}} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {$block_lef ne ""} {
    read_lef $block_lef
  }
  foreach lib $::libraries {
    read_liberty $lib
  }
  if {$block_lib ne ""} {
    read_liberty $block_lib
  }
  read_verilog $netlist
  link_design $top
}

# Slacks at a port in each clock edge's line of report_slack
proc port_slacks {port} {
  with_output_to_variable text {report_slack -digits 4 $port}
  set slacks {min {} max {}}
  foreach {- early late} [regexp -all -inline {(-?[0-9.]+|---):(-?[0-9.]+|---)} $text] {
    foreach side {min max} value [list $early $late] {
      if {$value ne "---"} {
        dict lappend slacks $side $value
      }
    }
  }
  return $slacks
}

# A view that cannot be read fails its check with the tool's reason
proc run_check {check} {
  global corner libraries
  switch $check {
    netlist {
      # The final netlist links with the kit's cells and the macros
      load_design $::env(NETLIST) fujairah_its
      set block [ord::get_db_block]
      set instances [llength [$block getInsts]]
      set macros 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          incr macros
        }
      }
      verdict [expr {$instances > 0 && $macros == 11}] \
        "[file tail $::env(NETLIST)] links: $instances instances, $macros macros, [llength [$block getBTerms]] ports"
    }

    sdc {
      # Each mode's constraints read alone on the final netlist; the Makefile
      # also holds the log to names that match nothing
      load_design $::env(NETLIST) fujairah_its
      set problems {}
      foreach sdc $::env(SDC) {
        set stream [open $sdc]
        set text [read $stream]
        close $stream
        foreach word {-reference_pin source at_mean_arrival mean_clock_arrival} {
          if {[string first $word $text] >= 0} {
            lappend problems "[file tail $sdc] holds $word"
          }
        }
        set mode [file rootname [file tail $sdc]]
        read_sdc -mode $mode $sdc
        puts "handoff_check: read [file tail $sdc], [llength [split [string trim $text] "\n"]] lines"
      }
      verdict [expr {![llength $problems]}] "[llength $::env(SDC)] constraint files at [string toupper $corner] [join $problems {, }]"
    }

    libs {
      # Every timing model reads as one cell with the ports of the others
      set counts {}
      foreach lib $::env(LIBS) {
        read_liberty $lib
        set name [file rootname [file tail $lib]]
        set cell [get_lib_cells -quiet $name/fujairah_its]
        if {![llength $cell]} {
          verdict 0 "[file tail $lib] has no library $name with the cell fujairah_its"
        }
        dict set counts [file tail $lib] [llength [get_lib_pins -of_objects $cell]]
      }
      puts "handoff_check: libs: ports by file: $counts"
      verdict [expr {[llength [lsort -unique [dict values $counts]]] == 1}] \
        "[dict size $counts] timing models read, each with the cell fujairah_its"
    }

    spef {
      # The parasitics annotate every driven net that has a load. A driver whose
      # net has no load has no wire to extract, so it is listed apart.
      load_design $::env(NETLIST) fujairah_its
      read_sdc $::env(SDC)
      read_spef $::env(SPEF)
      with_output_to_variable text {report_parasitic_annotation -report_unannotated}
      if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
          || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        puts $text
        verdict 0 "report_parasitic_annotation printed no counts"
      }
      set unloaded {}
      set loaded {}
      foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
          continue
        }
        set pin [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $loads] || [llength $ports]} {
          lappend loaded $name
        } else {
          lappend unloaded $name
        }
      }
      if {[llength $unloaded] + [llength $loaded] != $unannotated + $partial} {
        verdict 0 "report_parasitic_annotation listed [expr {[llength $unloaded] + [llength $loaded]}] drivers for $unannotated and $partial"
      }
      if {[llength $unloaded]} {
        puts "handoff_check: spef: [llength $unloaded] drivers have nets without loads: [lrange $unloaded 0 5]"
      }
      if {[llength $loaded]} {
        puts "handoff_check: spef: not annotated: [lrange $loaded 0 9]"
      }
      verdict [expr {![llength $loaded]}] \
        "[file tail $::env(SPEF)]: [llength $loaded] drivers with loads not annotated ($unannotated unannotated and $partial partially annotated in all, [llength $unloaded] of them on nets without loads)"
    }

    model {
      # The block as one cell of its abstract and timing model, timed at its
      # ports under the model's constraints, against flat timing of the same ports
      load_design $::env(WRAPPER) fujairah_its_top $::env(LEF) $::env(LIB)

      # The abstract has a pin for each port of the block, and no other signal pin
      set master [[ord::get_db] findMaster fujairah_its]
      set lef_pins {}
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          lappend lef_pins [$term getName]
        }
      }
      set port_names [lmap port [get_ports *] {get_full_name $port}]
      set absent [lmap name $port_names {expr {$name in $lef_pins ? [continue] : $name}}]
      set extra [lmap name $lef_pins {expr {$name in $port_names ? [continue] : $name}}]
      if {[llength $absent] || [llength $extra]} {
        verdict 0 "[file tail $::env(LEF)] lacks the pins {[lrange $absent 0 9]} and has the pins {[lrange $extra 0 9]} that the block lacks"
      }
      set stream [open $::env(SDC)]
      set lines {}
      set skipped {}
      foreach line [split [string map [list "\\\n" " "] [read $stream]] "\n"] {
        if {[string match "*get_pins*" $line] || [string match "current_design *" $line]} {
          continue
        }
        if {[regexp {^set_max_delay .*-from } $line]} {
          foreach {- port} [regexp -all -inline {get_ports \{(\S+)\}} $line] {
            lappend skipped $port
          }
        }
        lappend lines $line
      }
      close $stream
      set sdc [file join [file dirname $::env(FLAT)] wrapper_[file tail $::env(SDC)]]
      set stream [open $sdc w]
      puts $stream [join $lines "\n"]
      close $stream
      read_sdc $sdc

      # Compare the worst setup and the worst hold slack of each port. The
      # model's delay arcs are written without the block's derates, and its
      # setup and hold arcs with them, so the constraints' derates stay on it.
      set tolerance $::env(TOLERANCE)
      set report [open $::env(REPORT) w]
      puts $report [format "# %-14s %-6s %-5s %10s %10s %8s" port direction check flat model difference]
      set stream [open $::env(FLAT)]
      set worst {max 0.0 min 0.0}
      set worst_port {max "" min ""}
      set compared 0
      set missing {}
      foreach line [split [string trim [read $stream]] "\n"] {
        lassign $line name direction flat_max flat_min
        if {$name in $skipped} {
          continue
        }
        set port [get_ports -quiet $name]
        if {![llength $port]} {
          lappend missing $name
          continue
        }
        set model_slacks [port_slacks $port]
        foreach side {max min} flat_list [list $flat_max $flat_min] {
          set model_list [dict get $model_slacks $side]
          if {![llength $flat_list] && ![llength $model_list]} {
            continue
          }
          if {![llength $flat_list] || ![llength $model_list]} {
            lappend missing "$name $side ([llength $flat_list] flat, [llength $model_list] model)"
            continue
          }
          set flat [tcl::mathfunc::min {*}$flat_list]
          set model [tcl::mathfunc::min {*}$model_list]
          set difference [expr {$model - $flat}]
          puts $report [format "%-16s %-6s %-5s %10.2f %10.2f %+8.2f" $name $direction \
            [expr {$side eq "max" ? "setup" : "hold"}] $flat $model $difference]
          if {abs($difference) > abs([dict get $worst $side])} {
            dict set worst $side $difference
            dict set worst_port $side $name
          }
          incr compared
        }
      }
      close $stream
      close $report
      puts [format "handoff_check: model: %d worst setup and hold slacks of the ports compared; %s left out (exceptions from the port)" \
        $compared [join [lsort -unique $skipped] ", "]]
      if {[llength $missing]} {
        puts "handoff_check: model: not timed alike: [lrange $missing 0 9]"
      }
      set largest [expr {max(abs([dict get $worst max]), abs([dict get $worst min]))}]
      verdict [expr {$compared > 0 && ![llength $missing] && $largest <= $tolerance}] \
        [format "[file tail $::env(LIB)] with [file tail $::env(LEF)]: %d ports not timed alike, largest difference to flat timing %+.2f ps setup at %s, %+.2f ps hold at %s, tolerance %.1f ps" \
          [llength $missing] [dict get $worst max] [dict get $worst_port max] [dict get $worst min] [dict get $worst_port min] $tolerance]
    }

    default {
      error "unknown check $check"
    }
  }
}

if {[catch {run_check $check} message]} {
  verdict 0 "cannot read a view: [lindex [split $message "\n"] 0]"
}
