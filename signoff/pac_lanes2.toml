# Primitive assembly and clip unit at LANES 2: function checks of the RTL only
include = "signoff/pac.limits.toml"
design = "designs/pac_lanes2.json"

# Register files, with the project's own models of the kit's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]
