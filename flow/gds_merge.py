# ------------------------------------------------------------------
# gds_merge.py  Stream-out of a level that holds hardened blocks
# ------------------------------------------------------------------
#
# Run as klayout -zz -rd ... -r flow/gds_merge.py with the arguments of
# the flow's def2stream.py, and block_files naming the blocks' GDS.
#
# A block's GDS carries its own copies of the standard cells. Read after
# the kit's cell GDS, each copy added its shapes to the library cell a
# second time (KLayout's default conflict rule adds to the cell), so that
# every standard cell in the top's GDS was drawn twice and sign-off's lvs
# found gre_slice not drawn as in its library. Its via cells, named as the
# top's own, were merged with them the same way. The block's copies of
# library cells are emptied before the merge, and its other cells take
# the block's name as a prefix.

import os
import sys
import tempfile

import pya

sys.path.insert(0, os.path.join(flow_home, "util"))  # noqa: F821
from def2stream import merge_gds  # noqa: E402

# Library cells
library = set()
for name in in_files.split():  # noqa: F821
    layout = pya.Layout()
    layout.read(name)
    library.update(cell.name for cell in layout.each_cell())

# Blocks with their library cells emptied
scratch = tempfile.mkdtemp(prefix="gds_merge_")
block_copies = []
for name in block_files.split():  # noqa: F821
    layout = pya.Layout()
    layout.read(name)
    top = layout.top_cell().name
    emptied = 0
    renamed = 0
    for cell in layout.each_cell():
        if cell.name in library:
            cell.clear()
            emptied += 1
        elif cell.name != top and not cell.is_empty():
            cell.name = f"{top}_{cell.name}"
            renamed += 1
    copy = os.path.join(scratch, os.path.basename(os.path.dirname(name)) + "_" + os.path.basename(name))
    layout.write(copy)
    block_copies.append(copy)
    print(f"[INFO] {name}: {emptied} library cells emptied, {renamed} cells renamed")

errors = merge_gds(
    pya_mod=pya,
    tech_file=tech_file,  # noqa: F821
    layer_map=layer_map,  # noqa: F821
    in_def=in_def,  # noqa: F821
    design_name=design_name,  # noqa: F821
    in_files=" ".join(in_files.split() + block_copies),  # noqa: F821
    seal_file=seal_file,  # noqa: F821
    out_file=out_file,  # noqa: F821
    allow_empty=os.environ.get("GDS_ALLOW_EMPTY", ""),
)
for copy in block_copies:
    os.remove(copy)
os.rmdir(scratch)
sys.exit(errors)
