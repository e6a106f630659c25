"""The RTL file list: design.json's "files" when it has them, else every rtl/*.sv with the package first."""
import glob
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design = os.path.join(root, "design.json")
files = []
if os.path.exists(design):
    files = json.load(open(design)).get("files", [])
if not files:
    found = sorted(glob.glob(os.path.join(root, "rtl", "*.sv")))
    files = [os.path.relpath(path, root) for path in sorted(found, key=lambda p: not p.endswith("_pkg.sv"))]
print(" ".join(files))
sys.exit(0 if files else 1)
