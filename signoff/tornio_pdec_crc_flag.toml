include = "signoff/tornio_pdec_crc_flag.block.toml"
name = "tornio_pdec-crc_flag"

# Peak decode, every codeword spending its flip budget
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.2
