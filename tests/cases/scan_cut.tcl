# A level with scan chain 3 cut: the SI pin of the chain's 100th flop is
# retied to scan_en, so in shift mode it takes a constant 1.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The next flop on a chain, behind the hold buffers of the scan path
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan_cut: chain 3 ends early"
}

set net [$block findNet scan_in_3_buffered]
set flop [next_flop $net]
for {set position 1} {$position < 100} {incr position} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}

set pin [$flop findITerm SI]
$pin disconnect
$pin connect [$block findNet scan_en]
puts "scan_cut: SI of [$flop getName] tied to scan_en"

write_db $::env(CASE_OUTPUT)
