#!/bin/sh
# Read back a damaged copy of each kind of view, where each must fail

set -u
views=scripts/views
work=$VIEWS_WORK/selftest
design=greylock_dbe
mkdir -p "$work"
failed=0

# Run one read-back on a damaged view, which must fail
expect_failure() {
    name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "selftest: $name was read back without an error"
        failed=1
    else
        echo "selftest: $name failed as it must: $(grep -m 1 -i 'error\|views:.*differs\|exit' "$work/$name.log" | cut -c 1-150)"
    fi
}

# Stream cut short
echo "selftest: stream cut to its first 4 MB"
head -c 4000000 "$VIEWS_OUT/$design.gds" > "$work/$design.gds"
expect_failure gds env QT_QPA_PLATFORM=offscreen klayout -b -r $views/check_gds.py \
    -rd gds="$work/$design.gds" -rd lef="$VIEWS_OUT/$design.lef"

# Abstract without one pin
echo "selftest: abstract without the pin tlm_data[5]"
awk '/^  PIN tlm_data\[5\]$/ {skip = 1} !skip {print} /^  END tlm_data\[5\]$/ {skip = 0}' \
    "$VIEWS_OUT/$design.lef" > "$work/$design.lef"
expect_failure lef env LEF="$work/$design.lef" NETLIST="$VIEWS_OUT/$design.v" \
    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $views/check_lef.tcl

# Abstract without the antenna figures of one input and one output
echo "selftest: abstract without the antenna figures of adc_h[0] and tlm_data[0]"
awk '/^  PIN (adc_h\[0\]|tlm_data\[0\])$/ {pin = 1} /^  END / {pin = 0} !(pin && /ANTENNA/) {print}' \
    "$VIEWS_OUT/$design.lef" > "$work/$design.lef"
expect_failure lef-antenna env LEF="$work/$design.lef" NETLIST="$VIEWS_OUT/$design.v" \
    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $views/check_lef.tcl

# Model with its last groups cut off
echo "selftest: func model at the slow corner without its last 40 lines"
lines=$(wc -l < "$VIEWS_OUT/$design.func.slow.lib")
head -n $((lines - 40)) "$VIEWS_OUT/$design.func.slow.lib" > "$work/$design.func.slow.lib"
cp "$VIEWS_WORK/arcs.func.slow.block.txt" "$work/"
expect_failure liberty env MODE=func CORNER=slow MODEL="$work/$design.func.slow.lib" VIEWS_WORK="$work" \
    sta -no_init -no_splash -exit $views/check_model.tcl

# Netlist with a cell that the kit does not have
echo "selftest: logic netlist with one sg13g2_buf_4 renamed to sg13g2_buf_5"
sed '0,/^ sg13g2_buf_4 /s//  sg13g2_buf_5 /' "$VIEWS_OUT/$design.v" > "$work/$design.v"
expect_failure netlist env NETLIST="$work/$design.v" REPORT="$work/yosys.txt" \
    yosys -q -c $views/check_netlist.ys.tcl

# Parasitics that name a net the netlist lacks
echo "selftest: slow SPEF with the net scan_out_0 renamed"
sed 's/scan_out_0\b/scan_out_zero/g' "$VIEWS_OUT/$design.slow.spef" > "$work/$design.slow.spef"
expect_failure spef env MODE=func CORNER=slow NETLIST="$VIEWS_OUT/$design.v" SDC="$VIEWS_OUT/$design.func.slow.sdc" \
    SPEF="$work/$design.slow.spef" sta -no_init -no_splash -exit $views/check_netlist.tcl

# Constraints that name a port the block lacks
echo "selftest: func constraints at the slow corner with adc_valid renamed"
sed 's/{adc_valid}/{adc_ready}/' "$VIEWS_OUT/$design.func.slow.sdc" > "$work/$design.func.slow.sdc"
expect_failure sdc env MODE=func CORNER=slow NETLIST="$VIEWS_OUT/$design.v" SDC="$work/$design.func.slow.sdc" \
    sta -no_init -no_splash -exit $views/check_netlist.tcl

if [ $failed -eq 0 ]; then
    echo "VIEWS SELFTEST PASS"
else
    echo "VIEWS SELFTEST FAIL"
    exit 1
fi
