# An ECP5 logic tile has one LSR net for its eight flip-flops, so every
# synchronous set/reset net takes whole tiles. A net that drives fewer than
# eight flip-flops is moved into their data inputs, because the placer could
# only put such a group in an empty tile, often far from its logic.
set flip_flops {t:$_SDFF_???_ t:$_SDFFE_????_ t:$_SDFFCE_????_ %u %u}
set tile_flip_flops 8

yosys rename -hide {*}$flip_flops
yosys rename -enumerate -pattern srst_ff% {*}$flip_flops

# set/reset net of each flip-flop
set dump [file tempfile dump_path]
close $dump
yosys tee -q -o $dump_path dump {*}$flip_flops

# the flat top, which holds them
yosys tee -q -o $dump_path.top select -list {*}$flip_flops
set in [open $dump_path.top]
set module ""
while {$module eq "" && [gets $in line] >= 0} {
  regexp {^([^/]+)/} $line -> module
}
close $in
file delete $dump_path.top

set members [dict create]
set cell ""
set in [open $dump_path]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*cell \S+ \\(\S+)$} $line -> name]} {
    set cell $name
  } elseif {$cell ne "" && [regexp {^\s*connect \\R (.+)$} $line -> net]} {
    dict lappend members $net $cell
    set cell ""
  }
}
close $in
file delete $dump_path

# small groups to data inputs, marked by name, which is quicker to select
# than a pattern per flip-flop
set small 0
if {$module ne ""} {
  yosys cd $module
  dict for {net cells} $members {
    if {[llength $cells] < $tile_flip_flops} {
      foreach cell $cells {
        yosys rename $cell small_$cell
        incr small
      }
    }
  }
  yosys cd ..
}
yosys log "small_srst: $small flip-flops on [dict size $members] set/reset nets moved to data inputs"
yosys dffunmap -srst-only */small_srst_ff*
yosys rename -hide */srst_ff* */small_srst_ff*
