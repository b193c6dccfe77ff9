# OpenSTA commands that laypnr offers under other names

if {[info commands all_fanout] eq "" && [info commands get_fanout] ne ""} {
  proc all_fanout {args} {
    get_fanout {*}$args
  }
}
if {[info commands all_fanin] eq "" && [info commands get_fanin] ne ""} {
  proc all_fanin {args} {
    get_fanin {*}$args
  }
}
