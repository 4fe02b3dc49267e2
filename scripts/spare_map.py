# Map of used spare cells

import json
import re

FORMAT = "xdn spare map 1"
FIELDS = ("instance", "master", "kind", "rtl", "net")
KINDS = ("register", "gate")
SPARE = re.compile(r"^spare_[a-z0-9]+_[a-z0-9_]+$")


# Give a net or instance name as the map does
# The netlist escapes a name with a slash (\u_tile_ctrl/tile_saturated[0] ), or writes a bit of an
# escaped bus apart from its index (\u_tile_ctrl/tile_saturated [0]), and the layout's own form
# escapes the brackets (u_tile_ctrl/tile_saturated\[0\]).
def unescape(name):
    name = name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")
    return re.sub(r"\s+\[", "[", name)


def read_spare_map(path):
    """Entries of the map by instance name, or ValueError with the reason."""
    try:
        with open(path) as handle:
            content = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read the spare map {path}: {error}")
    if not isinstance(content, dict) or content.get("format") != FORMAT:
        raise ValueError(f"{path} is not a spare map of format '{FORMAT}'")
    used = content.get("used")
    if not isinstance(used, list):
        raise ValueError(f"the spare map {path} has no list of used spares")

    # Check every entry
    entries = {}
    for number, entry in enumerate(used, start=1):
        if not isinstance(entry, dict) or not all(isinstance(entry.get(field), str) and entry[field].strip()
                                                   for field in FIELDS):
            raise ValueError(f"entry {number} of the spare map {path} lacks one of {', '.join(FIELDS)}")
        entry = {field: unescape(entry[field]) for field in FIELDS}
        instance = entry["instance"]
        if entry["kind"] not in KINDS:
            raise ValueError(f"the spare map {path} gives {instance} the kind {entry['kind']}, "
                             f"not {' or '.join(KINDS)}")
        if not SPARE.match(instance):
            raise ValueError(f"the spare map {path} names {instance}, which is not a spare")
        if instance in entries:
            raise ValueError(f"the spare map {path} names {instance} twice")
        entries[instance] = entry
    return entries


def registers(entries):
    return {instance: entry for instance, entry in entries.items() if entry["kind"] == "register"}
