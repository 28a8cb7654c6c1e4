source flow/lane/settings.tcl

read_kit_corners {slow fast}
read_db $build/route.odb
# timing graph ahead of the constraints, as in the route stage
report_worst_slack -max
set ::clock_tree_built 1
read_constraints $sdc
source $rc_script

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Extraction drops the router's patches, so the database and the DEF are written ahead of it.
write_db $build/final.odb
write_def $build/final.def

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format end > $build/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 1 >> $build/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format end > $build/final_hold_$corner.rpt
  report_checks -corner $corner -path_delay min -fields {slew cap fanout} -digits 1 >> $build/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_drv.rpt

# GDS
# The DEF is read with every LEF named by its full path, since the kit's layer file gives them
# relative to the DEF, and a GDS read that way loses its vias with only a warning.
set merge {
import re
import sys
import klayout.db as db

lyt, def_file, out, top, empty, lefs, gds = sys.argv[1:]
tech = db.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if re.match(empty, cell.name):
            print(f"empty cell {cell.name}, allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
merged.write(out)
print(f"wrote {out}, {merged.cells()} cells")
sys.exit(1 if errors else 0)
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python - $kit_lyt $build/final.def $build/final.gds $design $empty_cells \
  [concat $tech_lef $cell_lefs $macro_lefs] $cell_gds << $merge 2>@1]
