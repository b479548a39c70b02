# Clip mixes of many planes: function checks of the RTL only
kind = "block"
kit = "asap7"
name = "$design"
design = "designs/$design.json"

# Select the design file with -D design=pac_clipmix, pac_lanes3_clipmix or pac2_clipmix. These
# runs stay out of the bench lists of design.json and designs/pac2.json, because their figures
# stand as listed misses of the lane check. Only design and bench are run, so no limits are
# included.
[vars]
design = "pac_clipmix"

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
