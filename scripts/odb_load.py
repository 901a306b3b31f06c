"""Reads a database inside openroad -python, for the scripts that map or draw it
(scripts/route_markers.py, scripts/unit_picture.py)."""
from openroad import Design, Tech


def load(database):
    """Returns the technology, the design, its block, the units per micron and a function that
    gives a box in microns as [x0, y0, x1, y1]. The design keeps no reference to its technology,
    which must outlive it, so the caller keeps both."""
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box_um(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    return tech, design, block, dbu, box_um
