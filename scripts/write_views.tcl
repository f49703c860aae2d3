source [file dirname [info script]]/../flow/settings.tcl
set layout $::env(VIEWS_LAYOUT)
set view $::env(VIEW)
set output $::env(VIEW_FILE)

# timing views read the libraries of their corner alone
if {$view in {liberty sdc}} {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
  foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
    read_liberty $lib
  }
}
read_db $layout/6_final.odb
set block [ord::get_db_block]

switch $view {
  lef {
    # every layer in use is blocked over the whole outline, so the top routes around the block and never over it
    write_abstract_lef -bloat_occupied_layers $output.full

    # the keep-out belongs to the top, so the layers that the block keeps free there are opened again
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keepout [list [expr {[$die xMax] - round($keepout_um * $dbu)}] [expr {[$die yMax] - round($keepout_um * $dbu)}] \
      [$die xMax] [$die yMax]]
    set keepout_layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
        lappend keepout_layers [[$box getTechLayer] getName]
      }
    }
    if {![llength $keepout_layers]} { error "write_views: no obstruction covers the north-east keep-out of $layout" }
    lassign [lmap value $keepout { format %g [expr {double($value) / $dbu}] }] left bottom right top
    set width [format %g [expr {double([$die dx]) / $dbu}]]
    set height [format %g [expr {double([$die dy]) / $dbu}]]

    set channel [open $output.full]
    set text [read $channel]
    close $channel
    foreach layer [lsort -unique $keepout_layers] {
      set whole "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
      set around "    LAYER $layer ;\n     RECT  0 0 $width $bottom ;\n     RECT  0 $bottom $left $top ;\n"
      if {[string first $whole $text] < 0} { error "write_views: the abstract has no whole-outline obstruction on $layer" }
      set text [string map [list $whole $around] $text]
    }
    set channel [open $output w]
    puts -nonewline $channel $text
    close $channel
    file delete $output.full
    puts "write_views: keep-out $left $bottom $right $top um opened on [join [lsort -unique $keepout_layers] {, }]"
  }

  netlist {
    # cells with supply pins only: fill, taps and decaps
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set types [lsort -unique [lmap mterm [$master getMTerms] { $mterm getSigType }]]
        if {[llength $types] && [lsearch -all -not -regexp $types {^(POWER|GROUND)$}] eq ""} {
          lappend physical [$master getName]
        }
      }
    }
    puts "write_views: left out [join $physical {, }]"
    write_verilog -remove_cells $physical $output
  }

  physical {
    # fill and taps have only supply pins, so the supplies are written too
    write_verilog -include_pwr_gnd $output
  }

  spef {
    # one spef for each model of the rules, and the kit's rules hold one
    set channel [open $extraction_rules]
    set models [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
    close $channel
    if {$models != 1} { error "write_views: $extraction_rules holds $models extraction models, the views write one spef" }
    define_process_corner -ext_model_index 0 $extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $output
  }

  sdc {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc $::env(MODE)]
    write_sdc $output
  }

  liberty {
    # a driving cell on the clock port would count into every arc of the model, so the model
    # takes the functional constraints without set_driving_cell
    set channel [open [dict get $mode_sdc func]]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    puts "write_views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of the model's constraints"
    set model_sdc [file rootname $output]_model.sdc
    set channel [open $model_sdc w]
    puts $channel [join $kept \n]
    close $channel

    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $model_sdc
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name [file rootname [file tail $output]] -cell_name [$block getName] $output
  }

  default {
    error "write_views: unknown view $view"
  }
}
