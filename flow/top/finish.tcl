source [file join [file dirname [info script]] settings.tcl]

read_db $results/eco.odb
read_corners
set ::clock_tree_built 1
source $rc_script

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Extraction drops the router's patches, so the database and the DEF are written ahead of it.
write_db $results/final.odb
write_def $results/final.def

# GDS
# The DEF is read with every LEF named by its full path, since the kit's layer file names them
# relative to the DEF. Each cell of the DEF is emptied and marked a ghost, so that the kit's GDS
# and then the lane's fill it once. Cells that already have a layout are not read again, which
# keeps the lane's copies of the kit's cells and vias from doubling their shapes.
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
        cell.ghost_cell = True

reading = db.LoadLayoutOptions()
reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name in gds.split():
    layout.read(name, reading)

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
set python [setting PYTHON_EXE python3]
puts [exec $python - $kit_lyt $results/final.def $results/final.gds $design_top $empty_cells \
  [lmap lef [concat $tech_lef $cell_lefs [list $lane_lef]] { file normalize $lef }] \
  [concat $cell_gds [list $lane_gds]] << $merge 2>@1]

# extracted timing
# The constraints follow the parasitics, as in sign-off, since the port budgets count from the
# register nearest the mean arrival; the parasitics are read again for the ports' loads.
extract_routed $results/final.def $results/final.spef
read_spef $results/final.spef
read_sdc $sdc_file
read_spef $results/final.spef
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner [dict keys $corner_process] {
  report_checks -corner $corner -path_delay max -group_path_count 20 -format end > $results/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $results/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -format end > $results/final_hold_$corner.rpt
  report_checks -corner $corner -path_delay min -fields {slew cap fanout} -format full_clock_expanded >> $results/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_drv.rpt
