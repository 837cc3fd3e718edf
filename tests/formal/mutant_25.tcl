# Mutant 25 of the sign-off draw, in out_fifo
source [file join [file dirname [info script]] out_fifo_prepare.tcl]

# Mutated input
# MUTANT_MODE replaces the survivor's stuck-at-1 with another change of the
# same input, so that the proof can be seen to fail on an observable mutant.
set mode const1
if {[info exists ::env(MUTANT_MODE)]} {
    set mode $::env(MUTANT_MODE)
}

# count_zero stuck at 1 in count_zero || (count_one && take_head) of
# take_record, for stamp_ready low
select -set target {out_fifo/w:g_case[0].take_record} %ci5 {t:$logic_or} %i
select -assert-count 1 @target
select -assert-count 1 @target {%ci1:+[A]} {out_fifo/w:count_zero} %i
dump @target
yosys rename -enumerate -pattern mutant_% @target
select -clear

copy out_fifo gate
yosys rename out_fifo gold
mutate -mode $mode -module gate -cell mutant_0 -port A -portbit 0

# Every state from a reset
# The zero state is the state after a reset, and rst_n stays a free input.
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -verify -tempinduct -prove trigger 0 -prove-asserts -set-init-zero -maxsteps 20 -show-ports miter
