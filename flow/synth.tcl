yosys -import

set top $::env(TOP)
set rtl_list $::env(RTL_LIST)
set out_dir $::env(OUT_DIR)

read_slang --keep-hierarchy flow/ecp5_blackbox.sv -f $rtl_list --top $top
hierarchy -check -top $top

synth_ecp5 -top $top -json $out_dir/$top.json

tee -q -o $out_dir/stat.txt stat
tee -q -o $out_dir/check.txt check -assert
