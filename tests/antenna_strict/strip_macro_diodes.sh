#!/bin/bash
# a bad input for the stricter antenna run: the hand-off GDS with the diodes of the SRAM pins taken out
# the final database gives each macro_diode_* cell's origin and orientation, and the GDS instance of
# sg13g2_antennanp at that place is deleted; the stricter run on the result should fail on the SRAM nets
set -euo pipefail
cd "$(dirname "$0")/../.."
odb=${1:-build/flow/results/ihp-sg13g2/memc/final/6_final.odb}
gds=${2:-build/views/memc.gds}
out=${3:-build/antenna_strict_stripped/memc.gds}
mkdir -p "$(dirname "$out")"
places=$(dirname "$out")/macro_diodes.txt
cat >"$(dirname "$out")/places.tcl" <<TCL
read_db $odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set file [open $places w]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match macro_diode_* [\$inst getName]]} continue
    set box [\$inst getBBox]
    puts \$file "[expr {([\$box xMin] + [\$box xMax]) / (2.0 * \$dbu)}] [expr {([\$box yMin] + [\$box yMax]) / (2.0 * \$dbu)}]"
}
close \$file
TCL
openroad -no_init -no_splash -exit "$(dirname "$out")/places.tcl" >"$(dirname "$out")/places.log" 2>&1
"${PYTHON_EXE:-python3}" - "$gds" "$places" "$out" <<'PY'
import sys
import klayout.db as db

gds, places, out = sys.argv[1:]
layout = db.Layout()
layout.read(gds)
top = layout.cell("memc")
diode = layout.cell("sg13g2_antennanp")
# diode centres in um, from the database; a GDS instance matches where its placement box has the same centre, to the nanometre
wanted = {}
for line in open(places):
    x, y = (float(v) for v in line.split())
    wanted[(round(x * 1000), round(y * 1000))] = False
removed = 0
for inst in list(top.each_inst()):
    if inst.cell_index != diode.cell_index():
        continue
    # the cell's placement box (1.44 x 3.78 um in its LEF) through the instance's transformation
    centre = (inst.dcplx_trans * db.DBox(0, 0, 1.44, 3.78)).center()
    key = (round(centre.x * 1000), round(centre.y * 1000))
    if key in wanted and not wanted[key]:
        wanted[key] = True
        inst.delete()
        removed += 1
print(f"strip: {removed} of {len(wanted)} SRAM-pin diodes taken out of {gds}")
if removed != len(wanted):
    sys.exit("strip: not every SRAM-pin diode was found in the GDS")
layout.write(out)
PY
