# SETTINGS FROM MAKE
set top $::env(TOP)
set names $::env(RTL_NAMES)
set cuts $::env(CUT_FILES)
set out $::env(OUT_DIR)

# READ, GATES TO ENABLES, CUT
# Each copy is read alone, since both hold modules of the same names.
foreach side {gold gate} {
  set paths {}
  foreach name $names {
    lappend paths $::env([string toupper $side]_DIR)/$name
  }
  yosys read_slang --top $top --ignore-assertions {*}$cuts {*}$paths
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys setundef -zero
  yosys tee -o $out/$side.gates.log debug formalff -declockgate
  yosys opt_clean
  yosys select -assert-none {t:$dlatch t:$adlatch t:$dlatchsr}
  yosys expose -evert t:ring_if t:reset_sync t:reg_file t:macro_cut_64 t:macro_cut_32
  yosys select -assert-none t:ring_if t:reset_sync t:reg_file t:macro_cut_64 t:macro_cut_32
  yosys rename $top $side
  yosys design -stash $side
}

# MITER
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -ignore_gold_x gold gate miter
yosys hierarchy -top miter
yosys memory
yosys opt -fast

# ONE CLOCK, ZERO START
yosys formalff -clk2ff
yosys setundef -undriven -zero
yosys setundef -init -zero
yosys techmap
yosys aigmap
yosys opt_clean
yosys setundef -zero
yosys tee -o $out/miter.stat stat
yosys write_aiger -zinit -map $out/miter.map $out/miter.aig
