import collections
import os
import re
import subprocess

from checklib import CannotRun

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the settings are Tcl, with nested lists, so tclsh reads them as the flow does
SETTINGS_SCRIPT = """source {%s}
puts "prefix\\t$spare_prefix"
puts "tie\\t$spare_tie_cell"
puts "distance\\t$spare_distance"
puts "further\\t$spare_cover_groups"
dict for {cell count} $spare_cells { puts "cell\\t$cell\\t$count" }
dict for {cell count} $spare_extra_cells { puts "extra\\t$cell\\t$count" }
foreach group $spare_groups { puts "group\\t[lindex $group 0]\\t[lindex $group 1]" }
foreach name $spare_extra_groups { puts "larger\\t$name" }
"""


def spare_settings(path, outline=None):
    """The spare cells' settings of the flow: prefix, tie cell, distance, cells of a group, the extra
    cells of the larger groups, the named groups and which of them are larger. The settings take the
    outline's own from MARACAS_OUTLINE, which an outline given here overrides."""
    environment = dict(os.environ, MARACAS_OUTLINE=outline) if outline else None
    try:
        process = subprocess.run(["tclsh"], input=SETTINGS_SCRIPT % path, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, cwd=ROOT, env=environment, timeout=60)
    except FileNotFoundError:
        raise CannotRun("tclsh is not installed")
    if process.returncode != 0:
        raise CannotRun("%s cannot be read: %s" % (path, process.stdout.strip()))
    settings = {"cells": collections.OrderedDict(), "extra": collections.OrderedDict(), "groups": [], "larger": []}
    for line in process.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] in ("cell", "extra") and len(fields) == 3 and fields[2].isdigit():
            settings["cells" if fields[0] == "cell" else "extra"][fields[1]] = int(fields[2])
        elif fields[0] == "group" and len(fields) == 3:
            settings["groups"].append(fields[1])
        elif fields[0] == "larger" and len(fields) == 2:
            settings["larger"].append(fields[1])
        elif fields[0] in ("prefix", "tie") and len(fields) == 2:
            settings[fields[0]] = fields[1]
        elif fields[0] == "distance" and len(fields) == 2:
            settings["distance"] = float(fields[1])
        elif fields[0] == "further" and len(fields) == 2 and fields[1].isdigit():
            settings["further"] = int(fields[1])
        else:
            raise CannotRun("cannot read %r from the spare settings of %s" % (line, path))
    for key in ("prefix", "tie", "distance", "further"):
        if key not in settings:
            raise CannotRun("%s gives no spare %s" % (path, key))
    if not settings["cells"] or not settings["groups"]:
        raise CannotRun("%s gives no spare cells or no spare groups" % path)
    strays = [name for name in settings["larger"] if name not in settings["groups"]]
    if strays:
        raise CannotRun("%s gives extra cells to %s, which is no named spare group" % (path, strays[0]))
    return settings


def group_mix(settings, group):
    """The cells that the settings give one group, its tie cell included."""
    mix = collections.Counter(settings["cells"])
    if group in settings["larger"]:
        mix.update(settings["extra"])
    mix[settings["tie"]] += 1
    return mix


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def spare_groups(design, prefix):
    """Spare instances of a DEF by group, from their names PREFIX + GROUP_KIND_INDEX."""
    pattern = re.compile(r"^%s([^_]+)_([a-z0-9]+)_(\d+)$" % re.escape(prefix))
    groups = collections.OrderedDict()
    for name in sorted(design.components, key=natural):
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match:
            raise CannotRun("the spare %s is not named %sGROUP_KIND_INDEX" % (name, prefix))
        groups.setdefault(match.group(1), []).append(name)
    return groups
