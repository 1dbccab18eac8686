# Final DEF and netlist of release 1.0, from its routed layout
57569d29120d641766901d97f5934fa7  final/ilminster_lrc.def
4957e2b6d022850d12eebc1a12aee21e  final/ilminster_lrc.v
