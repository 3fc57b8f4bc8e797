source flow/settings.tcl
set_thread_count $thread_count

set backend_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : "build/backend"}]
set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$backend_dir/ccu_routed.odb"}]
set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]

# Only fillers go in after routing. Decap cells have metal of their own on M1,
# which can break spacing to the wires already drawn. Each threshold flavor
# needs fillers of its own implant.
set filler_masters {}
foreach flavor $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

read_db $routed_db

# fill
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $filler_masters
global_connect
check_placement

# final database
set final $backend_dir/ccu_final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $final.v

# GDS
# KLayout reads the DEF with the kit's LEFs and puts the kit's cell layouts in
# place of the LEF views. The SRAMs have no layout in the kit, so they keep
# their LEF outline and pins. Pin shapes are copied from the pin datatype to
# the drawing one, on the top and in the SRAMs, so that the metal of every
# pin is drawn.
set lef_files [list [file normalize $tech_lef]]
foreach flavor $vt_flavors {
  lappend lef_files [file normalize $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach macro $macro_masters {
  lappend lef_files [file normalize $platform_dir/lef/$macro.lef]
}
set gds_files {}
foreach flavor $vt_flavors {
  lappend gds_files [file normalize $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds]
}

set merge_script $backend_dir/merge_gds.py
set script [open $merge_script w]
puts $script {import re
import sys

import pya

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0
METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)

macros = re.compile(keep_lef)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not macros.match(cell.name):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design_name)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"merge: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"merge: cell {cell.name} is not placed")
        errors += 1

# The SRAMs' LEF supply stripes end 24 nm from some of their signal pins, so
# in the SRAMs every stripe is shortened, over its whole width, to the deck's
# metal spacing from each pin shape that is smaller than a stripe. This is
# done in the pin shapes and in their drawn copy alike, since the deck's
# windows count both, and keeps every stripe a rectangle.
stripe_length = int(round(1.0 / final.dbu))
spacing = int(round(0.040 / final.dbu))
copied = 0
trimmed = 0
for index in list(final.layer_indexes()):
    info = final.get_info(index)
    if info.datatype != PIN_DATATYPE or info.layer not in METAL_LAYERS:
        continue
    drawing = final.layer(info.layer, DRAWING_DATATYPE)
    final_top.shapes(drawing).insert(final_top.shapes(index))
    copied += final_top.shapes(index).size()
    for cell in [c for c in final.each_cell() if macros.match(c.name)]:
        pins = pya.Region(cell.shapes(index))
        small = pins.with_bbox_max(0, stripe_length, False)
        stripes = pins.with_bbox_max(stripe_length, None, False)
        halos = small.sized(spacing)
        cut = pya.Region()
        for stripe in stripes.each():
            box = stripe.bbox()
            pieces = pya.Region(box)
            for halo in (halos & pya.Region(box)).each():
                edge = halo.bbox()
                if box.width() >= box.height():
                    pieces -= pya.Region(pya.Box(edge.left, box.bottom, edge.right, box.top))
                else:
                    pieces -= pya.Region(pya.Box(box.left, edge.bottom, box.right, edge.top))
            cut += pieces
        trimmed += 0 if cut.area() == stripes.area() else 1
        copied += cell.shapes(index).size()
        cell.shapes(index).clear()
        for layer in (index, drawing):
            cell.shapes(layer).insert(small)
            cell.shapes(layer).insert(cut)

final.write(out_file)
print(f"merge: {out_file}, {final.cells()} cells, {copied} pin shapes copied to drawing, "
      f"stripes cut back on {trimmed} SRAM layers, {errors} errors")
sys.exit(1 if errors else 0)
}
close $script

exec $klayout -zz \
  -rd design_name=$design_top \
  -rd in_def=[file normalize $final.def] \
  -rd tech_file=[file normalize $platform_dir/KLayout/asap7.lyt] \
  -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] \
  -rd keep_lef=^([join $macro_masters |])$ \
  -rd out_file=[file normalize $final.gds] \
  -r $merge_script >@ stdout 2>@ stderr
