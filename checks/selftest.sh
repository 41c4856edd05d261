#!/bin/bash
# Each check must fail on a bad input. The databases default to the placed
# ones of both levels, since a failure must show on any stage.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/selftest
part_db=${SELFTEST_PART_DB:-$root/build/rxb_part/6_gplace.odb}
top_db=${SELFTEST_TOP_DB:-$root/build/teulon_rxb/place.odb}
part_lib=${SELFTEST_PART_LIB:-$root/build/rxb_part/views_placed/rxb_part_typical.lib}
mkdir -p "$work"
rm -f "$work"/*.txt
missed=0

# The run must exit non-zero with a FAIL line where it must fail, and exit
# zero without one where it must pass.
expect() {
  local name=$1 wanted=$2 status=$3 out=$4
  local failing=0
  grep -q ' FAIL' "$out" 2>/dev/null && failing=1
  if [ "$wanted" = fail ] && [ "$status" -ne 0 ] && [ $failing = 1 ]; then
    echo "selftest $name: failed as it must"
  elif [ "$wanted" = pass ] && [ "$status" -eq 0 ] && [ $failing = 0 ] && [ -s "$out" ]; then
    echo "selftest $name: passed as it must"
  else
    echo "selftest $name: MISSED (exit $status, wanted $wanted)"
    missed=1
  fi
}

# IR reports: one within 3% at 1.25 times, one over, one without the check
report() {
  python3 - "$@" <<'EOF'
import json, sys
path, name, top, vdd = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
items = [{"name": f"drop/{net}", "status": "pass", "text": f"{vdd} % (at most 1.8), 1 mV at u (0, 0)"} for net in ("VDD", "VSS")]
checks = {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}} if vdd != "none" else {}
figures = {"ir_drop_pct": float(vdd)} if vdd != "none" else {}
json.dump({"name": name, "top": top, "figures": figures, "checks": checks}, open(path, "w"))
EOF
}
report "$work/top_good.json" teulon_rxb-full teulon_rxb 1.7
report "$work/part_good.json" rxb_part-full rxb_part 0.5
report "$work/part_over.json" rxb_part-full rxb_part 0.8
report "$work/part_none.json" rxb_part-full rxb_part none

python3 "$root/checks/ir_scaled.py" --out "$work/ir_good.txt" full="$work/top_good.json" full="$work/part_good.json"
expect ir_scaled.within pass $? "$work/ir_good.txt"
python3 "$root/checks/ir_scaled.py" --out "$work/ir_over.txt" full="$work/top_good.json" full="$work/part_over.json"
expect ir_scaled.over fail $? "$work/ir_over.txt"
python3 "$root/checks/ir_scaled.py" --out "$work/ir_none.txt" full="$work/part_none.json"
expect ir_scaled.no_figure fail $? "$work/ir_none.txt"
python3 "$root/checks/ir_scaled.py" --out "$work/ir_missing.txt" full="$work/absent.json"
expect ir_scaled.missing fail $? "$work/ir_missing.txt"

# top database with a cell moved into the keep-out and an M3 wire across it
cat > "$work/intrude.py" <<'EOF'
import sys
import odb
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
cell = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
cell.setLocation(20 * units, 60 * units)
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(odb.dbNet_create(block, "keepout_probe")))
encoder.newPath(db.getTech().findLayer("M3"), "ROUTED")
encoder.addPoint(10 * units, 70 * units)
encoder.addPoint(30 * units, 70 * units)
encoder.end()
odb.write_db(db, sys.argv[2])
EOF
rm -f "$work/intruded.odb"
openroad -python -exit -no_init "$work/intrude.py" "$top_db" "$work/intruded.odb" > "$work/intrude.log" 2>&1
openroad -python -exit -no_init "$root/checks/layout_targets.py" --out "$work/layout_keepout.txt" "$work/intruded.odb" > "$work/layout_keepout.log" 2>&1
expect layout_targets.keepout fail $? "$work/layout_keepout.txt"
grep -q 'keepout_intrusions 2 0 FAIL' "$work/layout_keepout.txt" || { echo "selftest layout_targets.keepout: MISSED (not both intrusions seen)"; missed=1; }
openroad -python -exit -no_init "$root/checks/layout_targets.py" --out "$work/layout_missing.txt" "$work/absent.odb" > "$work/layout_missing.log" 2>&1
expect layout_targets.missing fail $? "$work/layout_missing.txt"

# A partition without a clock tree: one unbuffered net cannot meet the skew.
CHECK_DB=$part_db CHECK_MODE=func CHECK_CORNER=typical CHECK_OUT=$work/clock_untreed.txt \
  openroad -exit -no_init -threads 2 "$root/checks/clock_tree.tcl" > "$work/clock_untreed.log" 2>&1
expect clock_tree.no_tree fail $? "$work/clock_untreed.txt"
grep -q 'register_skew_ps .* 80 FAIL' "$work/clock_untreed.txt" || { echo "selftest clock_tree.no_tree: MISSED (skew not judged)"; missed=1; }
CHECK_DB=$top_db CHECK_MODE=func CHECK_CORNER=typical CHECK_PARTITION=$work/absent.txt CHECK_PARTITION_LIB=$part_lib \
  CHECK_OUT=$work/clock_no_partition.txt openroad -exit -no_init -threads 2 "$root/checks/clock_tree.tcl" > "$work/clock_no_partition.log" 2>&1
expect clock_tree.no_partition_figures fail $? "$work/clock_no_partition.txt"
grep -q 'no partition figures' "$work/clock_no_partition.txt" || { echo "selftest clock_tree.no_partition_figures: MISSED (failed for another reason)"; missed=1; }

# flat timing with SPEF files whose one net is in neither netlist
printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "empty"' '*DATE "0"' '*VENDOR "none"' '*PROGRAM "none"' \
  '*VERSION "0"' '*DESIGN_FLOW "NAME_SCOPE LOCAL"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' \
  '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' \
  '*D_NET no_such_net 0.1' '*CONN' '*I no_such_cell:A I' '*CAP' '1 no_such_net 0.1' '*END' > "$work/empty.spef"
FLAT_MODE=func FLAT_CORNER=fast FLAT_PART_SPEF=$work/empty.spef FLAT_TOP_SPEF=$work/empty.spef FLAT_OUT=$work/flat_unannotated.txt \
  sta -no_init -exit -threads 2 "$root/checks/flat_sta.tcl" > "$work/flat_unannotated.log" 2>&1
expect flat_sta.unannotated fail $? "$work/flat_unannotated.txt"
grep -q 'loaded drivers have no parasitics' "$work/flat_unannotated.txt" || { echo "selftest flat_sta.unannotated: MISSED (failed for another reason)"; missed=1; }

exit $missed
