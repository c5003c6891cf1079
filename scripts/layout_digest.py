#!/usr/bin/env python3
"""Digest of the mask content of a routed layout."""

import argparse
import hashlib
import os
import sys
import time

SECTIONS = ["die", "rows", "vias", "components", "pins", "specialnets", "nets"]

# Statements and sections that hold no mask shapes
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "HISTORY",
                      "TECHNOLOGY", "NAMESCASESENSITIVE"}
SKIPPED_SECTIONS = {"REGIONS", "BLOCKAGES", "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES"}
READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}

# Attributes that change no mask
COMPONENT_DROPPED = {"SOURCE": 1, "REGION": 1, "WEIGHT": 1, "EEQMASTER": 1}
NET_DROPPED = {"SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "FIXEDBUMP"}
NET_KEPT = {"USE", "NONDEFAULTRULE", "SHIELDNET", "VOLTAGE"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_OPTIONS = {"SHAPE", "MASK", "STYLE"}


class DigestError(Exception):
    pass


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def attributes(tokens, start):
    """Split tokens from start into (keyword, words) at each '+'."""
    found = []
    for token in tokens[start:]:
        if token == "+":
            found.append(None)
        elif found and found[-1] is None:
            found[-1] = (token, [])
        elif found:
            found[-1][1].append(token)
        else:
            raise DigestError(f"word {token} before any attribute")
    if found and found[-1] is None:
        raise DigestError("a '+' without a keyword")
    return found


def component_line(tokens):
    name, master = tokens[1], tokens[2]
    place = None
    extra = []
    for keyword, words in attributes(tokens, 3):
        if keyword in ("PLACED", "FIXED", "COVER"):
            if len(words) != 5 or words[0] != "(" or words[3] != ")":
                raise DigestError(f"component {name}: placement not understood")
            place = f"{keyword} {words[1]} {words[2]} {words[4]}"
        elif keyword == "UNPLACED":
            place = "UNPLACED"
        elif keyword == "MASKSHIFT":
            extra.append(f"MASKSHIFT {' '.join(words)}")
        elif keyword in ("HALO", "ROUTEHALO", "PROPERTY") or keyword in COMPONENT_DROPPED:
            continue
        else:
            raise DigestError(f"component {name}: attribute {keyword} not understood")
    if place is None:
        raise DigestError(f"component {name} has no placement status")
    return name, " ".join([name, master, place] + extra)


def resolve_path(words):
    """One wiring path with its '*' coordinates resolved; a plain two-point segment is written low end first."""
    out = []
    points = []
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word != "(":
            out.append(word)
            index += 1
            continue
        close = words.index(")", index)
        values = words[index + 1:close]
        if out and out[-1] == "RECT":
            out.append("( " + " ".join(values) + " )")
        else:
            if last is None and "*" in values:
                raise DigestError("a '*' coordinate with no point before it")
            values = [last[position] if value == "*" else value for position, value in enumerate(values)]
            last = values
            points.append(len(out))
            out.append("( " + " ".join(values) + " )")
        index = close + 1
    if len(points) == 2 and points[1] == len(out) - 1 and points[1] == points[0] + 1:
        first, second = out[points[0]], out[points[1]]
        if len(first.split()) == 4 and len(second.split()) == 4:
            low = tuple(int(value) for value in first.split()[1:3])
            high = tuple(int(value) for value in second.split()[1:3])
            if high < low:
                out[points[0]], out[points[1]] = second, first
    return " ".join(out)


def net_text(tokens, special):
    """Name and canonical text of a net: sorted connections, kept attributes, sorted wiring paths."""
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    kept = []
    paths = []
    keyword = None
    words = []

    def finish():
        if keyword is None:
            return
        if keyword in WIRING:
            path = []
            for word in words + ["NEW"]:
                if word == "NEW":
                    if path:
                        paths.append(resolve_path(path))
                    path = []
                else:
                    path.append(word)
        elif keyword in ("RECT", "POLYGON", "VIA") and special:
            paths.append(keyword + " " + resolve_path(words))
        elif keyword in NET_KEPT:
            kept.append(" ".join([keyword] + words))
        elif keyword not in NET_DROPPED:
            raise DigestError(f"net {name}: attribute {keyword} not understood")

    rest = tokens[index:]
    position = 0
    while position < len(rest):
        token = rest[position]
        if token == "+" and position + 1 < len(rest):
            following = rest[position + 1]
            if keyword in WIRING and following in PATH_OPTIONS:
                words.extend([token, following])
                position += 2
                continue
            finish()
            keyword, words = following, []
            position += 2
            continue
        if keyword is None:
            raise DigestError(f"net {name}: word {token} not understood")
        words.append(token)
        position += 1
    finish()
    lines = [name] + sorted(connections) + kept + sorted(paths)
    return name, "\n".join(lines)


# Each item is hashed alone, and a section's hash covers the items' hashes sorted by name, so the order in which
# the router writes components and nets does not count.
class Digest:
    def __init__(self):
        self.items = {section: [] for section in SECTIONS}
        self.counts = {section: 0 for section in SECTIONS}

    def add(self, section, key, text):
        self.items[section].append((key, hashlib.sha256(text.encode()).hexdigest()))
        self.counts[section] += 1

    def sections(self):
        result = {}
        for section in SECTIONS:
            rows = sorted(self.items[section])
            keys = [key for key, _ in rows]
            if len(set(keys)) != len(keys):
                raise DigestError(f"two items of one name in {section}")
            text = "".join(f"{key} {value}\n" for key, value in rows)
            result[section] = hashlib.sha256(text.encode()).hexdigest()
        overall = "".join(f"{section} {result[section]}\n" for section in SECTIONS)
        result["digest"] = hashlib.sha256(overall.encode()).hexdigest()
        return result


def read_layout(path):
    digest = Digest()
    seen = set()
    skipped = set()
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise DigestError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            try:
                # Open and close sections
                if not statement:
                    words = text.split()
                    if section is None and words[0] == "END" and words[1:] == ["DESIGN"]:
                        seen.add("END DESIGN")
                        break
                    if section is not None and words == ["END", section]:
                        section = None
                        continue
                    if section is None and words[0] in READ_SECTIONS | SKIPPED_SECTIONS:
                        section = words[0]
                        seen.add(section)
                        if section in SKIPPED_SECTIONS:
                            skipped.add(section)
                        continue
                    if section is None and words[0] in ("FILLS", "SLOTS", "STYLES"):
                        raise DigestError(f"section {words[0]} holds mask shapes that this digest does not read")
                    if section is not None and words[0] != "-":
                        raise DigestError(f"line in {section} not understood")
                statement.append(text)
                if not text.endswith(";"):
                    continue
                tokens = tokens_of(" ".join(statement))
                statement = []
                read_statement(digest, section, tokens, seen, skipped)
            except (DigestError, ValueError, IndexError) as error:
                raise DigestError(f"{path}:{number}: {error}: {text[:100]}")
    missing = [name for name in ("DIEAREA", "UNITS", "ROW", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "END DESIGN")
               if name not in seen]
    if statement or section is not None:
        raise DigestError(f"{path} ends inside {'a statement' if statement else section}")
    if missing:
        raise DigestError(f"{path} has no {', '.join(missing)}")
    return digest, sorted(skipped)


def read_statement(digest, section, tokens, seen, skipped):
    if tokens[-1] == ";":
        tokens = tokens[:-1]
    if section is None:
        key = tokens[0]
        if key in ("UNITS", "DIEAREA"):
            digest.add("die", key, " ".join(tokens))
            seen.add(key)
        elif key == "ROW":
            digest.add("rows", tokens[1], " ".join(tokens))
            seen.add(key)
        elif key in SKIPPED_STATEMENTS:
            skipped.add(key)
        else:
            raise DigestError(f"statement {key} not understood")
        return
    if section in SKIPPED_SECTIONS:
        return
    if tokens[0] != "-":
        raise DigestError(f"line in {section} not understood")
    if section == "VIAS":
        digest.add("vias", "via " + tokens[1], " ".join(tokens))
    elif section == "NONDEFAULTRULES":
        digest.add("vias", "rule " + tokens[1], " ".join(tokens))
    elif section == "COMPONENTS":
        digest.add("components", *component_line(tokens))
    elif section == "PINS":
        digest.add("pins", tokens[1], " ".join(tokens))
    elif section == "SPECIALNETS":
        digest.add("specialnets", *net_text(tokens, True))
    elif section == "NETS":
        digest.add("nets", *net_text(tokens, False))


def read_record(path, key):
    """The record's digest and section digests of one key."""
    if not os.path.isfile(path):
        raise DigestError(f"the record {path} is missing")
    overall = None
    sections = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] != key:
                continue
            if len(words) == 2:
                overall = words[1]
            elif len(words) == 3 and words[1] in SECTIONS:
                sections[words[1]] = words[2]
            else:
                raise DigestError(f"{path}:{number}: line not understood: {line.strip()}")
    if overall is None:
        raise DigestError(f"the record {path} has no line for {key}")
    return overall, sections


def write_record(path, key, result):
    kept = ["# Digests of the routed base layouts, written by scripts/layout_digest.py (make base-digest)\n"]
    if os.path.isfile(path):
        with open(path) as handle:
            kept = [line for line in handle if not line.split() or line.split()[0] != key]
    with open(path, "w") as handle:
        handle.writelines(kept)
        handle.write(f"{key} {result['digest']}\n")
        for section in SECTIONS:
            handle.write(f"{key} {section} {result[section]}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--key", help="name of the layout in a record")
    parser.add_argument("--output", help="record file that receives the key's lines")
    parser.add_argument("--record", help="record file to compare with")
    args = parser.parse_args()
    label = f"base-digest {args.key}" if args.key else "layout_digest"
    if (args.output or args.record) and not args.key:
        print(f"FAIL {label}: --output and --record need --key", flush=True)
        return 1

    # Read the record and the layout
    started = time.time()
    try:
        if args.record:
            overall, sections = read_record(args.record, args.key)
        digest, skipped = read_layout(args.layout)
        result = digest.sections()
    except DigestError as error:
        print(f"FAIL {label}: {error}", flush=True)
        return 1
    except Exception as error:
        print(f"FAIL {label}: the digest stopped on {type(error).__name__}: {error}", flush=True)
        raise
    counts = ", ".join(f"{digest.counts[section]} {section}" for section in SECTIONS[1:])
    print(f"layout_digest: {args.layout}: {counts} in {time.time() - started:.1f} s, "
          f"not read: {' '.join(skipped) or 'nothing'}", flush=True)
    for section in SECTIONS + ["digest"]:
        print(f"{section} {result[section]}", flush=True)

    # Write or compare the record
    if args.output:
        write_record(args.output, args.key, result)
        print(f"layout_digest: {args.key} written to {args.output}", flush=True)
    if args.record:
        if overall == result["digest"]:
            print(f"PASS {label}: {args.layout} matches {args.record} ({result['digest'][:16]})", flush=True)
            return 0
        differ = [section for section in SECTIONS if section in sections and sections[section] != result[section]]
        unknown = [section for section in SECTIONS if section not in sections]
        what = f"{' '.join(differ)} differ" if differ else "the digest differs"
        if unknown:
            what += f" (the record gives no digest of {' '.join(unknown)})"
        print(f"FAIL {label}: {what}, {args.layout} against {args.record}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
