read_slang -f tb/unit/buf/files.f runs/buf/take_check.sv --top take_check
hierarchy -top take_check
setattr -mod -unset keep_hierarchy
setattr -unset keep_hierarchy
prep -flatten -top take_check
async2sync
dffunmap
opt_clean
sat -tempinduct -prove-asserts -set-init-zero -maxsteps 16 -timeout 900 -verify
