# Sequential equivalence of the remap table against release 1.5's (make remap-equivalence, mk/equivalence.mk).
#
#   REMAP_GOLD=build/equiv/sce_remap_table_1_5.sv REMAP_GATE=rtl/sce_remap_table.sv \
#     yosys -q -l build/equiv/proof.log -c tests/equiv/remap_table_1_5.tcl
#
# REMAP_GOLD is release 1.5's rtl/sce_remap_table.sv, which the make target takes from the repository at run
# time (git show 19c990a:rtl/sce_remap_table.sv; its parent commit 73d9a10^ has the same file). REMAP_GATE is
# the file under check, rtl/sce_remap_table.sv or a scratch copy of it.
#
# What it proves: both files are read with Yosys's SystemVerilog frontend (read_slang) and renamed gold and
# gate; equiv_make pairs their signals by name (the ports, the registers valid, acked, map, old_page, new_page
# and ahead, and the named nets, alloc_ahead among them) and equiv_simple proves each pair equal, the registers'
# next values over one clock cycle from any state in which the paired registers hold the same values, with
# every input free; equiv_induct takes any pair that equiv_simple leaves by temporal induction. equiv_status
# -assert then stops Yosys with an error unless every pair is proven. So, from equal register contents (the
# same reset, or any power-on state taken as equal), the two modules give the same outputs and the same
# register contents in every cycle, for every input sequence: the behaviour is identical cycle by cycle.
# The proof does not read any other module: the ports are the module's own.

foreach name {REMAP_GOLD REMAP_GATE} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts stderr "remap_table_1_5: $name is not set or names no file"
    exit 2
  }
}

yosys read_slang $::env(REMAP_GOLD)
yosys rename sce_remap_table gold
yosys read_slang $::env(REMAP_GATE)
yosys rename sce_remap_table gate
yosys proc
yosys memory
yosys opt_clean
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct
yosys equiv_status -assert
