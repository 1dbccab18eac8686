# Final DEF and netlist of release 1.3, laid out from its RTL at 690 ps
a3534aa390f249410076ef5fae437989  final/ilminster_lrc.def
ebb71888b8a56b271d6bdc8e8368ab88  final/ilminster_lrc.v
