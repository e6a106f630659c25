"""Loading and saving a DEF in an OpenROAD Python session, for the flow's own edits."""
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402


def platform_dir():
    return os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))


_sessions = []


def load(def_path, settings):
    tech = Tech()
    # The database goes with the Tech object, so the session keeps it alive.
    _sessions.append(tech)
    lef_dir = os.path.join(platform_dir(), "lef")
    tech.readLef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    for path in cells.lef_files(platform_dir(), settings["MACROS"].split()):
        tech.readLef(path)
    design = Design(tech)
    design.readDef(def_path)
    return design


def block_of(design):
    # Design.getBlock() crashes in a session that read its design as DEF, so go through the database.
    return _sessions[-1].getDB().getChip().getBlock()


def save(design, def_path):
    odb.write_def(block_of(design), def_path)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))
