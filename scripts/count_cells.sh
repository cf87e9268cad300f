#!/usr/bin/env bash
# usage: scripts/count_cells.sh LANES
set -euo pipefail

lanes=$1
out=build/count/lanes$lanes
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
mkdir -p "$out"

sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $lanes;/" rtl/dce_pkg.sv > "$out/dce_pkg.sv"
files="$out/dce_pkg.sv $(ls rtl/*.sv | grep -v dce_pkg | tr '\n' ' ')"

# the SRAMs are black boxes of their kit ports
cat > "$out/macros.v" <<V
(* blackbox *) module sky130_sram_2kbyte_1rw1r_32x512_8(input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1);
endmodule
(* blackbox *) module sky130_sram_1kbyte_1rw1r_32x256_8(input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [7:0] addr1, output [31:0] dout1);
endmodule
V

cat > "$out/count.ys" <<Y
read_liberty -lib $lib
read_verilog -lib $out/macros.v
read_slang $files --top malekula_dce
hierarchy -top malekula_dce
synth -top malekula_dce -flatten
dfflibmap -liberty $lib
abc -liberty $lib
opt_clean
stat -liberty $lib
Y

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -s "$out/count.ys" > /dev/null
cells=$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' "$out/yosys.log" | tail -1 | awk '{print $1}')
if [ -z "$cells" ]; then
  echo "no cell count in $out/yosys.log"
  exit 1
fi
echo "LANES $lanes cells $cells"
