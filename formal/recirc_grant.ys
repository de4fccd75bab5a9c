read_slang rtl/hse_pkg.sv rtl/hse_recirc.sv formal/recirc_grant_check.sv --top recirc_grant_check
proc
flatten
memory -nomap
memory_map
opt_clean

# granting equals the OR of rc_grant and the owner names a lane, in every reachable state
sat -tempinduct -prove ok 1 -set-init-zero -seq 1 -maxsteps 4 -verify recirc_grant_check
