#!/usr/bin/env python3
# Stand-in for the finished layout

import shutil
import sys
import tomllib

config_file, stem = sys.argv[1], sys.argv[2]

# Copy the database or DEF to where the sign-off configuration reads the layout
with open(config_file, "rb") as config:
    files = tomllib.load(config)["files"]
copied = 0
for key in ("odb", "def"):
    if key in files:
        shutil.copyfile(f"{stem}.{key}", files[key])
        print(f"fault: {stem}.{key} copied to {files[key]}")
        copied += 1
if not copied:
    sys.exit("fault: the sign-off configuration names no odb or def")
