#!/bin/sh
# Proves a netlist of the flow equal to the RTL: equiv.sh NETLIST FOLDER
set -eu

netlist=$1
folder=$2

# The checker refuses paths through links and inputs in its own folder, so
# it works in the real folder with its inputs one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")
stages=$(realpath "$BUILD_DIR/synth/stages")
libs=""
lib_args=""
for lib in $SLOW_LIBS; do
    libs="${libs:+$libs, }$lib"
    lib_args="$lib_args --lib $lib"
done

# Reference without the scan outputs, which the RTL ties low
define_args=""
for define in $RTL_DEFINES; do
    define_args="$define_args -D $define"
done
gatesyn ref --top "$DESIGN_NAME" $lib_args $define_args --remove-port scan_out --threads "$NUM_THREADS" \
    --findings "$folder/in/ref.found" -o "$folder/in/ref.v" $(grep -v '^ *#' "$RTL_FILE_LIST")

# Netlist with the scan outputs taken off
python3 - "$netlist" "$folder/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*scan_out\);', ');', text, count=1)
text = re.sub(r'^\s*output \[7:0\] scan_out;\n', '', text, flags=re.M)
text = re.sub(r'^\s*assign scan_out\[\d+\] = .*;\n', '', text, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY
cp -r "$stages" "$folder/in/stages"

# An x in the RTL (a read past the end of an array, say) may take any value
# in the netlist, so where the reference holds one, x is taken as don't care.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.found"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$folder/in/ref.found"
fi

sed -e "s|@TOP@|$DESIGN_NAME|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$NUM_THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@GOLDEN_X@|$golden_x|" tools/equiv_job.yaml.in > "$folder/job.yaml"

cd "$folder"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
tail -n 3 eqcheck.out
exit $status
