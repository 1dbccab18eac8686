# Final DEF and netlist of release 1.1, from its change on the release 1.0 start
5b6ca6527e8f386a6735a19d85a99249  final/ilminster_lrc.def
c2b4f5200ef3220bb6eb79e59101ed4b  final/ilminster_lrc.v
