# Final DEF and netlist of release 1.2, laid out from its RTL
e31f59b1f253fd81151507df6b1084e6  final/ilminster_lrc.def
5e6a0e49fe48b6c3197fe983c724023a  final/ilminster_lrc.v
