bb3c416c720de6c317e15ba2a70fc672b999b31227088327091a7242c0a06a5b  Makefile
29c31b9b0f73a14f4b332676c03e31302e4fee242dcba2f371a37a256cf34a6d  constraints/func.sdc
53f40c109caa5629b516366fdbc971071cf2882ee5ad9d6ffe0ce71b88581c33  constraints/layout.sdc
317b38a8759d75f937ac8cec299747e7f78bdc2714866e7420db8960768d172e  constraints/shift.sdc
255a2cefc351100729a7582167c133a0e099262650a1809449393d2a4fbcc027  design.json
e470272cec835813f06fe1d152d007838a4bfc1f143fb253e9ab6bff3dcde8cf  flow/cell_counts.tcl
9abf3933686cae9cf219a9fb96474dcee0cf6042a7ec56ec49b1c6f7c9f1d7e3  flow/change.tcl
b50f75dec95beedbbbec885415cd5921d07500cd0862dff0a6cf74522fe710db  flow/change_patch.py
cd66bf565d4aca463ed24cc740fa871f35dcc61b2fda202710a4f3830571285b  flow/check_floorplan.tcl
89b4b6fc8518f750bd0fdfb13b0a12ab96c04c74b4b0bfd4736a56bfa5087492  flow/clock_finish.tcl
98d755e2a22644edd8e0870bf19af3f13b43797c1fccd22fc1350d0882deff48  flow/clock_groups.py
f8a81c0755ee9190193d8b3c270ba8adaa94ee3f81b2191db0ffccbcafec0494  flow/clock_prepare.tcl
4709a5ea019b34e7bfc25de6449bc93b3307fc9d589ee2d402ffaa0f4b1a4b5a  flow/config.mk
2d135ba134ab8964999d55943fe51cce5970f73b8c1cd167180f4567f505a496  flow/drop_map.py
c29ea0c4a3a0171e9155a31c61eb4fb9c3864c12fcda1b5119c36b6a7df6c6cd  flow/eco.tcl
107894f5ccadca6a79096fb2002914133a4e6aef3fbcb835e6ad78c19b5e64f2  flow/grid_report.tcl
a3298aa14994c7827db1d75edf5e0be1e1a9d9ddfcb3b516b2818419cc208928  flow/load_probe.sv
37c6d02f8c090dd7408abeec3eafb02462b98f763fbe0b1f2820b83d86cbaaa6  flow/macros.tcl
cf0c6c7c567922c7705ecc3ae9edba68b69a1039ebb5ab9ca39876dce744e917  flow/pdn.tcl
b49ee45b548b496b6b84c9ca52188ec9b22097bd98fc5e9e2877898ccfb7af09  flow/picture.tcl
7476d1233fcc99dd8708353940c9138ed68e2eb03dc91f6535fc22448b716399  flow/picture_units.py
6701b3db08c732d0d2d9ce2bab9ae6ce023193d645954d993841e2cb0c955dc5  flow/pictures.tcl
94d7705cb2c82297bf44dc21bf27118e41525db3b34a41a738b765f701ea7f0e  flow/pin_table.tcl
18b649f7344a4561d04226e8e4aa9663275aec715c49bac4e09603ba3fc6c6f1  flow/pins.csv
ca0c08997b1068bafa4f75ba37e6a16b65241711bb5265e27097a7075d9e4e81  flow/pins.tcl
2528f5bd27bd7994ad3d25bc33f29b11728ebf6099448b02d44bb8202ea8c243  flow/pins_placed.tcl
1583d125a35c918d1b1d6ce89ac40b9fbfc58960423ed5f88de9ee0d4c32562d  flow/place_prepare.tcl
2386ac36f23107420602ec22073150e3860649d6d6c065fa347f8392091edac6  flow/power_breakdown.py
d1d50a8c92db6bcf052f15033432ceaa7c5005f694ddc96171f5b5a360120bb9  flow/register_groups.txt
863dd1dc0633948b971c4d4b7b2809d066efa7a4d458e25d3364739ebc4ad57d  flow/report_gate_enables.tcl
c6cfbf11e320493a9aca4595fdc8ba5e275beecd841b27ca3bacc409042cc446  flow/report_stage.tcl
b3ef7d5e50b28586d02d55787e905c6da420d8bc913429fa36950b4715e25c75  flow/report_timing.tcl
b564e4c7db1c7d43e3ae958414feafb40dc4a519e4bad2b64bcaa20868afa746  flow/route_prepare.tcl
1af3b9943995ef19b3e88b8b3e0b42c33c949cb5f1d1a2be67a2be312cbd5e1a  flow/scan_order.tcl
e69437093b5a9c3beeb42be311a8a79d7cbeb9573e933174c517694a294245e0  flow/scan_stitch.tcl
e47e96ecefb9361167d6179cc73dc259869c430075c9c8a158260126f43d30b4  flow/scan_swap.tcl
a4186437ba7a80020b663787e73f18da19e8358be2b6996bf80e4e1397733648  flow/spare_cells.tcl
aa4485a67ee04e1ee5469b783ec5fd934563bf9c8878d48364552313338830f5  flow/supply_rc.tcl
6939a9519cf14f448379f48290af23b2b579076cbff6036142385e1fea6802ed  flow/tapcell.tcl
8d9c1ed72cdbd2800af59d189e0d529877100c97ab1e8a1acc6d8c5bb7deea14  flow/views.tcl
fe8de7d7e7271458b4309712befecfa92ec4d2308a5264e3ae64ddc4e7caa622  flow/views_sdc.tcl
83ec14c60e9a25ef9affcba946d60aad54611794f65c855ebdeb3e1d77aa79a3  flow/write_def.tcl
6f48b49ee2519af7ec153161e43fe9a17849dc179668e25e3c9f54d12a0a8d08  flow/write_netlist.tcl
5e642f3e7c6daef7ab6f36de2f4e05aabac1a735066330913dfdc9862c35e015  rtl/ilminster_lrc.sv
f65ce36372a68db32de5f8c15dbdf76081df4863a39b0a1c68f779649c8204b5  rtl/lrc_clock_gate.sv
eeaf8fc6bcb307668ada100deffef6188dafd6912905f24f05af76bfd797fb94  rtl/lrc_drain.sv
2992a2197bf0f2644eb43a15ba577bb38c6e23754104d3a9fb6f8955848cae01  rtl/lrc_elimination.sv
60118583f9e29a93d917e2a0ee358ae3b4d8d8cae3741b729093f6755a67b388  rtl/lrc_gf_inverter.sv
d566975a43e7f1d3c8f5237d40a9f221bbc67260f5e5a4ebd1d045c2dd73e1a0  rtl/lrc_gf_multiplier.sv
ba11257ca888f10b628b219fe3268a62a49f01c04da2470ca6661fb8303ac4bd  rtl/lrc_ingest.sv
6d389d55152934744d2bfcb5d27872b9ee9e2e1e84d17a947f7959f9b08d6f3c  rtl/lrc_matrix_builder.sv
e881945a6859f41ed8553d5ec08592c8570c4077f0753f2242637ffad388055f  rtl/lrc_pkg.sv
7af4b54177004ef9547c13147706e9dbf65f5baf52d0779c94a0102d0fb19a17  rtl/lrc_reconstruction_array.sv
3a021e1e819b1dc3f7cf249446052e8cda08f2edd915a6242c505c094c47a74b  rtl/lrc_reconstruction_slice.sv
3d5e3ad098fc9a1c2d17f8be83121d70cac97b804911b4305295ae1e439464e3  rtl/lrc_regs.sv
da0cb2362c5b51e18cde9638e72c64df31754b08405194dc7a79dcd10b21272f  rtl/lrc_scan_out.sv
e282e1aa98408aa3e5940dcf44ad327cc73fbee07a74ba9e55dbf6b5a092ca3e  rtl/lrc_sequencer.sv
fd12a48205d60a72e6b22de18803b12e415fa2ac96ad9736ae663bad4c3712c2  rtl/lrc_sram_128x64.sv
2744c6d836eb9e19edce1c60a32ea5d77fab3e73863b4ad13d1eb3292de1b2b9  rtl/lrc_sram_256x64.sv
c0fd24a74d091ac41415ad2b1bac834b5f976240276d9a1b1b698e369f1432d2  rtl/lrc_stripe_buffer.sv
f6e6afca2792cf3bc5d9793b92078ab56b504d01b161d1301b041ceb11558b77  rtl/lrc_syndrome_array.sv
37f39ecd1af3423626c97a55557aaa122966307b28b2450a10db5381e777c64a  rtl/lrc_syndrome_slice.sv
ba964c94f9294575ee2ec8d82a40c69c0d0edb1a1a3562a669411a120e2d7f82  tools/checks.mk
cd55e030169e6fe7fa9d021159a8e9446dfd0884bd6cc5b7d38040127f3c49f3  tools/synth.tcl
65cbe13adf9f4bcfb869056d621c3908640da2d8e97da8ce04b22457bbbb567f  tools/tools.mk
