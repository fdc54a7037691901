# ==============================================================================
# gds_seal.py   Seal ring added to the chip's top cell
# ==============================================================================

# Run by 'make gds' as: klayout -n sg13g2 -zz -r flow/gds_seal.py
#   -rd input=MERGED.gds -rd output=SEALED.gds -rd die="0 0 2312.64 2760"

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
x1, y1, x2, y2 = (float(value) for value in die.split())

# ------------------------------------------------------------------------------
# Seal ring from the kit's PCell
# ------------------------------------------------------------------------------

# The PCell draws its own margin (edgeBox) inside the size it is given, and
# lays its length along x, so the die's height goes in as the length.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise RuntimeError("SG13_dev PCell library not found: run klayout with -n sg13g2 and KLAYOUT_PATH set")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float("".join(c for c in str(defaults["edgeBox"].default) if c in "0123456789."))

variant = layout.add_pcell_variant(library, declaration.id(),
                                   {"w": f"{y2 - y1 - 2 * edge_box}u",
                                    "l": f"{x2 - x1 - 2 * edge_box}u"})
instance = top.insert(pya.CellInstArray(variant, pya.Trans(pya.Vector(round(x1 / layout.dbu),
                                                                     round(y1 / layout.dbu)))))

# ------------------------------------------------------------------------------
# Shapes into the top cell
# ------------------------------------------------------------------------------

# The sign-off check holds the GDS's cells to the database, so the seal ring
# is flattened into the top cell and no cell of its own is left.
seal_box = instance.bbox()
instance.flatten()
layout.cleanup()

die_box = pya.Box(round(x1 / layout.dbu), round(y1 / layout.dbu),
                  round(x2 / layout.dbu), round(y2 / layout.dbu))
if seal_box != die_box:
    raise RuntimeError(f"seal ring spans {seal_box}, die is {die_box}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"Seal ring of {seal_box} in {top.name}, written to {output}")
