# Run as: klayout -zz -r unique_vias.py -rd input=IN.gds -rd output=OUT.gds -rd prefix=NAME_
import pya

layout = pya.Layout()
layout.read(input)

# The router names its generated vias by their geometry alone, so two levels
# can hold different vias of one name. The GDS merge adds the shapes of cells
# that share a name, and such a via then shorts its neighbours at the top.
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1

if renamed == 0:
    raise RuntimeError("no via cell found in " + input)
# Without timestamps, a rebuild from the same database gives the same bytes, and
# sign-off runs keyed to the file still match it.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print("%d via cells renamed with the prefix %s" % (renamed, prefix))
