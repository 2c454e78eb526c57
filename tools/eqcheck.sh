#!/bin/sh
set -eu
netlist=$1
work=$(mkdir -p "$2" && readlink -f "$2")
lib_dir=$KIT/lib/NLDM

# eqcheck refuses links and inputs in its working folder: a real folder, inputs one below
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

libs=""
for vt in LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs="$libs $(readlink -f "$lib_dir/asap7sc7p5t_$group")"
    done
done
macro_libs=""
for macro in $MACROS; do
    macro_libs="$macro_libs $(readlink -f "$lib_dir/$macro.lib")"
done

lib_args=""
for lib in $libs $macro_libs; do
    lib_args="$lib_args --lib $lib"
done
gatesyn ref --top "$TOP" $lib_args --remove-port scan_out --threads "$THREADS" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" $RTL_FILES > "$work/ref.log" 2>&1

# An x, an undriven net or a full or parallel case in the RTL lets the netlist take any value there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | head -5
fi

# The netlist without its scan outputs, which stay as wires
sed -e 's/^\(\s*\)output \(\[15:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    -e '/^module /,/);/{ /^\s*scan_out,\s*$/d; s/,\s*scan_out\b//; s/\bscan_out,\s*//; }' "$netlist" > "$work/in/net.v"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [$(echo $libs $macro_libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'cfg_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"
    echo "reset_cycles: 8"
    echo "unset_registers: chosen_after_reset"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 600"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
# Held to the flow's thread count
taskset -c 0-$((THREADS - 1)) eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
exit $status
