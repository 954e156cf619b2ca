include = "signoff/tornio_pdec_crc_flag.block.toml"
name = "tornio_pdec-crc_flag-shift"

# Scan shift with random fill
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeram7_64x256 = 0.1
macro_mw.fakeram7_128x64 = 0.1
macro_mw.fakeregfile_128x64 = 0.1
macro_mw.fakeregfile_64x64 = 0.1
