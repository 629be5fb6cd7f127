# =============================================================================
# views_liberty.tcl    port timing model of one corner
# =============================================================================

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# -----------------------------------------------------------------------------
# Constraints without input drivers
# -----------------------------------------------------------------------------

# write_timing_model adds the driving cell of the clock port to every arc,
# and the chip times its own drivers, so the functional SDC is read from a
# copy without set_driving_cell.
set source_sdc [open $::env(VIEW_SDC)]
set constraints [read $source_sdc]
close $source_sdc
set removed [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $constraints "" constraints]
file mkdir $view_dir/work
set model_sdc $view_dir/work/toyon_pcr_model_$corner.sdc
set copy [open $model_sdc w]
puts -nonewline $copy $constraints
close $copy
puts "Model constraints $model_sdc, $removed set_driving_cell lines left out"

set ::env(VIEW_SDC) $model_sdc
source flow/views_corner.tcl

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# One corner a session, because with several corners loaded the fast model
# gets the slow corner's clock to output.
set library_file $view_dir/toyon_pcr_$corner.lib
write_timing_model -library_name toyon_pcr_${corner}_written -cell_name toyon_pcr $library_file

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

# The model lists VDD and VSS as plain inputs, which the chip's timer would
# take for signals. They are rewritten as supply pins of the corner's voltage.
set model [open $library_file]
set text [read $model]
close $model

if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "no nominal voltage in $library_file"
}
set supplies {VDD primary_power VSS primary_ground}
dict for {supply type} $supplies {
  set pin_group "pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
  set pg_group "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
  if {[string first $pin_group $text] < 0} { error "no plain pin $supply in $library_file" }
  set text [string map [list $pin_group $pg_group] $text]
}
set voltage_maps "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n\n  cell (\"toyon_pcr\") \{"
set text [string map [list "  cell (\"toyon_pcr\") \{" $voltage_maps] $text]
set text [string map [list "library (toyon_pcr_${corner}_written)" "library (toyon_pcr_$corner)"] $text]

set model [open $library_file w]
puts -nonewline $model $text
close $model

# The rewritten model is read back under its own name, so that it is parsed
# afresh.
read_liberty $library_file
if {[sta::find_liberty toyon_pcr_$corner] eq "NULL"} { error "$library_file does not read back" }
