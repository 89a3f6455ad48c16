#!/bin/sh
# usage: tools/equivalence.sh TOP FILE_LIST NETLIST WORK
# proves a scan-stitched netlist equal to the RTL in functional mode: scan_en is held low and scan_out is
# taken off both sides, since the RTL ties it low and the netlist drives it from the chains
set -e
top=$1
file_list=$2
netlist=$3
synth_dir=$(dirname "$file_list")
work=$(realpath -m "$4")
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/inputs"
libraries="$platform/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
for flavour in LVT RVT SLVT; do
    libraries="$libraries $platform/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
    for group in AO OA SIMPLE; do
        libraries="$libraries $platform/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz"
    done
done
for macro in fakeram7_256x32 fakeram_256x64 fakeram_256x128; do
    libraries="$libraries $platform/$macro.lib"
done
lib_flags=""
for library in $libraries; do
    lib_flags="$lib_flags --lib $library"
done

gatesyn ref --top "$top" $lib_flags --remove-port scan_out -o "$work/inputs/ref.v" \
    --findings "$work/inputs/findings.txt" $(cat "$file_list")
python3 tools/remove_port.py scan_out < "$netlist" > "$work/inputs/net.v"
cp -r "$(realpath "$synth_dir")/stages" "$work/inputs/stages"

# where the reference holds an x (a read past the end of a vector, say), any value of the netlist passes there
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/inputs/findings.txt"; then
    golden_x=dont_care
    echo "equivalence: the reference holds x, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/inputs/findings.txt"
fi

{
    echo "input_paths:"
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
    echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    separator=""
    for library in $libraries; do
        printf "%s'%s'" "$separator" "$library"
        separator=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['inputs/stages']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "budget_wall_s: 1800"
    echo "threads: 4"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equivalence: $top netlist equals the RTL" ;;
    1) echo "equivalence: $top netlist differs from the RTL, see $work/eqcheck.log" ;;
    *) echo "equivalence: no answer for $top (exit $status), see $work/eqcheck.log" ;;
esac
exit $status
