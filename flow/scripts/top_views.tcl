set view $::env(VIEW)
read_db $::env(TILE_DB)

# abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

# timing model, one corner a session
# Several corners loaded at once give the fast view the slow clock-to-output.
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# write_timing_model folds the clock port's driving cell into every arc, so
# the clock port is left undriven here while the other ports keep theirs.
rename set_driving_cell set_driving_cell_everywhere
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set driven {}
  foreach port $ports {
    if {[get_full_name $port] ne "clk"} {
      lappend driven $port
    }
  }
  set_driving_cell_everywhere {*}[lrange $args 0 end-1] $driven
}
read_sdc constraints/tile/func.sdc
rename set_driving_cell {}
rename set_driving_cell_everywhere set_driving_cell

source $::env(KIT_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cgra_tile_$view -cell_name cgra_tile $::env(VIEW_FILE)

# clock tree path
# Before the tile's tree is built, the model's clock tree path is the bare
# clock net (over 800 ps on 3,000 flops), which the top would add to every
# output arc under an ideal clock. It is dropped until the views come from a
# database with a tree.
if {![info exists ::env(TILE_HAS_TREE)] || !$::env(TILE_HAS_TREE)} {
  set channel [open $::env(VIEW_FILE)]
  set text [read $channel]
  close $channel
  set tree_path {\n\s*timing\(\) \{\s*timing_sense : \w+;\s*timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{[^\}]*\}\s*cell_fall\(scalar\) \{[^\}]*\}\s*\}}
  if {[regsub -all $tree_path $text {} text] != 2} {
    utl::error FLW 130 "expected one min and one max clock tree path in the tile model"
  }
  set channel [open $::env(VIEW_FILE) w]
  puts -nonewline $channel $text
  close $channel
}
