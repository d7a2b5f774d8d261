#!/usr/bin/env bash
# Mutant of revision A1's lane term, for the sign-off fault run
#
# Makes the CTRL write strobe read haddr[1] alone in A1's copy of the RTL,
# so that a byte write at offset 1 writes enable again. The bench's
# revision run must fail on it.

set -euo pipefail
regs=${1:-build/hmc/a1/src/rtl/hmc_regs.sv}
[ -f "$regs" ] || { echo "mutant: no $regs" >&2; exit 1; }
grep -q "(haddr\[1:0\] == 2'b00)" "$regs" || { echo "mutant: no lane term in $regs" >&2; exit 1; }
sed -i "s/(haddr\[1:0\] == 2'b00)/(haddr[1] == 1'b0)/" "$regs"
echo "mutant: the lane term of $regs reads haddr[1] alone"
