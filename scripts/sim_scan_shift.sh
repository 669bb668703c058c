#!/usr/bin/env bash
# Scan shift simulation through every chain of the stitched netlist, in Icarus with the ASAP7 cell models.
# Usage, from the project's root: scripts/sim_scan_shift.sh [DATABASE_OR_NETLIST] [CHAINS]
#   defaults: build/kolwezi_dpd/6_final.odb and build/kolwezi_dpd/scan_chains.txt
set -uo pipefail

design=${1:-build/kolwezi_dpd/6_final.odb}
chains=${2:-build/kolwezi_dpd/scan_chains.txt}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -r "$design" ]; then
    echo "ERROR no stitched netlist: $design does not exist (the chains are stitched by flow/scan_stitch.tcl)"
    exit 2
fi
if [ ! -r "$chains" ]; then
    echo "ERROR no chain description: $chains does not exist (flow/scan_stitch.tcl writes it with the chains)"
    exit 2
fi

# chain table from the stitch record, one line a chain:
#   chain N scan_in[i] scan_out[j] flops L out_parity P
# A lockup latch takes no shift cycle, so L flops take L shift cycles.
if ! awk '
    $1 == "chain" {
        in_bit = $3
        out_bit = $4
        delete value
        for (field = 5; field < NF; field += 2) {
            value[$field] = $(field + 1)
        }
        if (in_bit !~ /^scan_in\[[0-9]+\]$/ || out_bit !~ /^scan_out\[[0-9]+\]$/ ||
            value["flops"] !~ /^[1-9][0-9]*$/ || value["out_parity"] !~ /^[01]$/) {
            print "ERROR chain " $2 " is not described as: chain N scan_in[i] scan_out[j] flops L out_parity P" > "/dev/stderr"
            exit 1
        }
        gsub(/[^0-9]/, "", in_bit)
        gsub(/[^0-9]/, "", out_bit)
        if (seen_in[in_bit]++ || seen_out[out_bit]++) {
            print "ERROR chain " $2 " shares its scan port with another chain" > "/dev/stderr"
            exit 1
        }
        printf "%x %x %x %x\n", in_bit, out_bit, value["flops"], value["out_parity"]
        count++
    }
    END {
        if (count != 16) {
            print "ERROR " count + 0 " chains described, not 16" > "/dev/stderr"
            exit 1
        }
    }' "$chains" > "$work/chains.hex"; then
    echo "ERROR cannot read the chain description $chains"
    exit 2
fi

# netlist, written from the database where one is given
if [[ $design == *.odb ]]; then
    cat > "$work/write.tcl" <<TCL
read_db $design
write_verilog $work/netlist.v
TCL
    if ! openroad -no_init -exit "$work/write.tcl" > "$work/write.log" 2>&1 || [ ! -s "$work/netlist.v" ]; then
        tail -5 "$work/write.log"
        echo "ERROR cannot write a netlist from $design"
        exit 2
    fi
else
    cp "$design" "$work/netlist.v"
fi

# The platform ships RVT models only, and the flavours share their function.
sed -i -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$work/netlist.v"

# The netlist has either one port a bit (escaped names, as the layout was
# built) or the RTL's bus ports (as flow/names.tcl leaves the final database);
# a wrapper gives the testbench the buses in both cases.
if ! python3 - "$work/netlist.v" > "$work/wrapper.v" <<'PYTHON'
import re
import sys

ports = {}
with open(sys.argv[1]) as netlist:
    inside = False
    for line in netlist:
        if line.startswith("module kolwezi_dpd "):
            inside = True
        elif inside and line.strip().startswith(("input", "output")):
            fields = line.split()
            direction = fields[0]
            whole = re.fullmatch(r"\[(\d+):(\d+)\]", fields[1])
            if whole:
                name = fields[2].rstrip(";")
                ports[name] = [direction, "whole", (int(whole.group(1)), int(whole.group(2)))]
                continue
            name = fields[1].lstrip("\\").rstrip(";")
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            ports.setdefault(base, [direction, "bits", set()])[2].add(bit)
        elif inside and line.strip().startswith("endmodule"):
            break
if not ports:
    sys.exit("no ports of kolwezi_dpd in the netlist")
declarations = []
connections = []
for base, (direction, form, bits) in ports.items():
    if form == "whole":
        declarations.append(f"    {direction} [{bits[0]}:{bits[1]}] {base}")
        connections.append(f"        .{base}({base})")
    elif bits == {None}:
        declarations.append(f"    {direction} {base}")
        connections.append(f"        .{base}({base})")
    else:
        declarations.append(f"    {direction} [{max(bits)}:0] {base}")
        connections += [f"        .\\{base}[{bit}] ({base}[{bit}])" for bit in sorted(bits)]
print("module scan_shift_dut (")
print(",\n".join(declarations))
print(");")
print("    kolwezi_dpd netlist (")
print(",\n".join(connections))
print("    );")
print("endmodule")
PYTHON
then
    echo "ERROR cannot read the ports of $design"
    exit 2
fi

# Flop and latch outputs get 10 ps, so a sink deeper in the zero-delay clock
# tree never sees the new value of its chain neighbour on the same edge.
sed -E 's/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$work/sequential.v"

if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb tests/scan_shift/scan_shift_tb.sv "$work/wrapper.v" \
    "$work/netlist.v" "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$work/sequential.v" "$cells/empty.v" \
    tb/models/fakeram*.sv > "$work/compile.log" 2>&1; then
    grep -v "warning\|sorry" "$work/compile.log" | head -20
    echo "ERROR the netlist does not compile with the cell models"
    exit 2
fi

vvp -n "$work/scan_shift.vvp" +chains="$work/chains.hex" > "$work/shift.log" 2>&1
grep -v "\$finish called" "$work/shift.log" | grep -v "^VCD"
passed=$(grep -c "^SCAN_SHIFT PASS" "$work/shift.log")
if [ "$passed" -ne 16 ]; then
    echo "FAIL  $passed of 16 chains shift correctly"
    exit 1
fi
echo "PASS  16 chains shift correctly"
