# Final DEF and netlist of release 1.4, laid out from the release 1.3 RTL at 588 ps
6a99ad512edd79f27aab43efa13d3d63  final/ilminster_lrc.def
4db4ae571e005538f5407b5374fc37cd  final/ilminster_lrc.v
