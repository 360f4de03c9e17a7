#!/bin/sh
# synthesis of the whole design; STAGE_DIR is set by cached.py
set -eu
out=${STAGE_DIR:?}

# primitive declarations come from the installed yosys, read where they lie;
# the LUT RAM and block RAM cells, which that file lacks, are declared by their
# simulation models
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"
lutram=sim/prims/TRELLIS_DPR16X4.sv
blockram=sim/prims/DP16KD.sv

# plain abc with 4-input luts replaces abc9, because abc9 lengthened the
# engine loop by a level and cost 10 to 30 MHz out of context
yosys -q -l "$out/yosys.log" -p "
  read_slang --empty-blackboxes $cells $lutram $blockram -f rtl/files.f --top kk_top
  synth_ecp5 -iopad -nowidelut -top kk_top -run begin:map_luts
  check -latchonly -assert
  techmap -map +/lattice/latches_map.v
  abc -lut 4
  clean
  synth_ecp5 -iopad -nowidelut -top kk_top -run map_cells:
  write_json $out/kk_top.json
  tee -q -o $out/stat.txt stat
"

# block RAM form; the packet buffers are the one place for PDPW16KD
python3 flow/block_ram_check.py "$out/kk_top.json" --allow-pdpw16kd '\.engine\.packet\.banks\[[01]\]\.memory$'
