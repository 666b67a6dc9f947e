# Lay the work tree of a derivative
#
# A derivative runs revision A's Makefile and stage scripts unchanged, in a work
# tree that links every file of the repository, except that a file under one of
# the derivative's overlay folders stands in for the file at the same path, the
# last overlay named first. The tree's base/ is the repository, so that a stand-in
# can source the file it amends, its build/ is the derivative's build folder, and
# its design.json is the derivative's design file, so that the tree synthesizes,
# simulates and checks the derivative's own RTL.
#
# Usage: python3 flow/tree.py BUILD_FOLDER DESIGN_FILE OVERLAY...

import os
import shutil
import sys

if len(sys.argv) < 4:
    sys.exit("usage: python3 flow/tree.py BUILD_FOLDER DESIGN_FILE OVERLAY...")
root = os.getcwd()
folder = os.path.abspath(sys.argv[1])
design = os.path.join(root, sys.argv[2])
overlays = [os.path.join(root, name) for name in sys.argv[3:]]
tree = os.path.join(folder, "tree")
left_out = {".git", "build"}


def place_link(target, path):
    """Point a link at its target, replacing an old entry in one step."""
    if os.path.islink(path) and os.readlink(path) == target:
        return
    if os.path.isdir(path) and not os.path.islink(path):
        shutil.rmtree(path)
    temporary = path + ".new"
    if os.path.lexists(temporary):
        os.remove(temporary)
    os.symlink(target, temporary)
    os.replace(temporary, path)


def stand_in(relative):
    """Return the last overlay's file or folder at a path, or None."""
    for overlay in reversed(overlays):
        path = os.path.join(overlay, relative)
        if os.path.exists(path):
            return path
    return None


def lay(relative, extra=()):
    """Link the entries of one folder, descending where an overlay amends it."""
    here = os.path.join(tree, relative)
    if os.path.islink(here):
        os.remove(here)
    os.makedirs(here, exist_ok=True)
    names = set(os.listdir(os.path.join(root, relative)))
    for overlay in overlays:
        amended = os.path.join(overlay, relative)
        if os.path.isdir(amended):
            names |= set(os.listdir(amended))
    wanted = {name for name, _ in extra}
    for name, target in extra:
        place_link(target, os.path.join(here, name))
    for name in sorted(names - wanted):
        if not relative and name in left_out:
            continue
        wanted.add(name)
        path = os.path.join(relative, name)
        base = os.path.join(root, path)
        amended = [os.path.join(overlay, path) for overlay in overlays]
        if os.path.isdir(base) and any(os.path.isdir(entry) for entry in amended):
            lay(path)
        else:
            place_link(stand_in(path) or base, os.path.join(tree, path))

    # Remove entries that no longer stand in the repository
    for name in set(os.listdir(here)) - wanted:
        stale = os.path.join(here, name)
        if os.path.isdir(stale) and not os.path.islink(stale):
            shutil.rmtree(stale)
        else:
            os.remove(stale)


# Links are replaced one at a time, so a stage running in the tree never finds a
# file missing while the tree is laid again.
if not all(os.path.isdir(overlay) for overlay in overlays) or not os.path.isfile(design):
    sys.exit(f"tree: run from the repository's root, which holds {', '.join(sys.argv[3:])} and {sys.argv[2]}")
lay("", extra=[("base", root), ("build", folder), ("design.json", design)])
count = sum(len(files) + len(dirs) for _, dirs, files in os.walk(tree))
print(f"tree: {tree} laid, {count} entries")
