# Lay out the work tree of the compact-outline derivative
#
# The derivative runs revision A's Makefile and stage scripts unchanged. Its work
# tree links every file of the repository, except that a file under compact/ stands
# in for the one at the same path below it. The tree's base/ is the repository, so
# that a stand-in can source the file it amends, and its build/ is the derivative's
# build folder, whose flow/synth is revision A's synthesized netlist.
#
# Usage: python3 compact/tree.py BUILD_FOLDER

import os
import shutil
import sys

root = os.getcwd()
overlay = os.path.join(root, "compact")
folder = os.path.abspath(sys.argv[1])
tree = os.path.join(folder, "tree")
left_out = {".git", "build", "compact"}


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


def lay(relative, extra=()):
    """Link the entries of one folder, descending where compact/ amends it."""
    here = os.path.join(tree, relative)
    if os.path.islink(here):
        os.remove(here)
    os.makedirs(here, exist_ok=True)
    base_names = set(os.listdir(os.path.join(root, relative)))
    overlay_dir = os.path.join(overlay, relative)
    overlay_names = set(os.listdir(overlay_dir)) if os.path.isdir(overlay_dir) else set()
    wanted = {name for name, _ in extra}
    for name, target in extra:
        place_link(target, os.path.join(here, name))
    for name in sorted(base_names | overlay_names):
        if not relative and name in left_out:
            continue
        wanted.add(name)
        path = os.path.join(relative, name)
        base, stand_in = os.path.join(root, path), os.path.join(overlay, path)
        if os.path.isdir(stand_in) and os.path.isdir(base):
            lay(path)
        elif os.path.exists(stand_in):
            place_link(stand_in, os.path.join(tree, path))
        else:
            place_link(base, os.path.join(tree, path))

    # Remove entries that no longer stand in the repository
    for name in set(os.listdir(here)) - wanted:
        stale = os.path.join(here, name)
        if os.path.isdir(stale) and not os.path.islink(stale):
            shutil.rmtree(stale)
        else:
            os.remove(stale)


# Links are replaced one at a time, so a stage running in the tree never finds a
# file missing while the tree is laid again.
if not os.path.isdir(overlay) or not os.path.isfile(os.path.join(root, "Makefile")):
    sys.exit("tree: run from the repository's root, which holds compact/")
lay("", extra=[("base", root), ("build", folder)])
synth = os.path.join(folder, "flow", "synth")
os.makedirs(os.path.dirname(synth), exist_ok=True)
if not os.path.islink(synth):
    os.symlink(os.path.join(root, "build", "flow", "synth"), synth)
count = sum(len(files) + len(dirs) for _, dirs, files in os.walk(tree))
print(f"tree: {tree} laid, {count} entries")
