#!/usr/bin/env python3
"""Content stamps for the flow's stages.

A stamp holds its stage's hash on the first line and the inputs behind the hash on the lines after. It is
rewritten only when the hash changes, so make sees a new date only when an input, a setting or the upstream
stamp has changed.
"""

import argparse
import hashlib
import os
import re
import shutil
import sys

SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)")
ENV_REFERENCE = re.compile(r"\$::env\((\w+)\)")


class StampError(Exception):
    pass


def parse_stages(words):
    stages = []
    field = None
    for word in words:
        if word == "--stage":
            field = None
            stages.append({"name": None, "after": None, "output": [], "read": [], "set": []})
        elif not stages:
            raise StampError(f"{word} comes before the first --stage")
        elif word in ("--after", "--output", "--read", "--set"):
            field = word[2:]
        elif stages[-1]["name"] is None:
            stages[-1]["name"] = word
        elif field == "after":
            if stages[-1]["after"] is not None:
                raise StampError(f"stage {stages[-1]['name']} has two upstream stages")
            stages[-1]["after"] = word
        elif field in ("output", "read", "set"):
            stages[-1][field].append(word)
        else:
            raise StampError(f"stage {stages[-1]['name']}: stray argument {word}")
    return stages


def sourced_files(path):
    # tcl scripts pull in others with source, which must count as inputs of the stage too
    found = []
    for number, line in enumerate(open(path, errors="replace"), 1):
        match = SOURCE_LINE.match(line)
        if not match:
            continue
        target = match.group(1)
        for name in ENV_REFERENCE.findall(target):
            if name not in os.environ:
                raise StampError(f"{path}:{number} sources {target}, and {name} is not set")
            target = target.replace(f"$::env({name})", os.environ[name])
        if "$" in target or "[" in target:
            raise StampError(f"{path}:{number} sources {target}, which cannot be resolved to a file")
        found.append(target)
    return found


def expand_reads(stage):
    pending = list(stage["read"])
    reads = []
    while pending:
        path = pending.pop(0)
        if path in reads:
            continue
        if not os.path.isfile(path):
            raise StampError(f"stage {stage['name']} reads {path}, which does not exist")
        reads.append(path)
        if path.endswith((".tcl", ".sdc")):
            pending.extend(sourced_files(path))
    return sorted(reads)


def file_digest(path, cache):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def manifest(stage, upstream, cache):
    lines = [f"stage {stage['name']}"]
    if stage["after"] is not None:
        lines.append(f"after {stage['after']} {upstream}")
    for path in expand_reads(stage):
        lines.append(f"read {path} {file_digest(path, cache)}")
    for setting in sorted(stage["set"]):
        if "=" not in setting:
            raise StampError(f"stage {stage['name']}: setting {setting} has no value")
        lines.append(f"set {setting}")
    return lines


def stored_hash(path):
    try:
        with open(path) as stamp:
            return stamp.readline().strip()
    except FileNotFoundError:
        return None


def adoption_refusal(stage, upstream):
    # a stage is kept only if its outputs exist and are newer than those of an adopted upstream stage,
    # because a later stage kept while its upstream reruns from an unchanged stamp would never rerun
    if not stage["output"] or not all(os.path.exists(path) for path in stage["output"]):
        return "an output is missing"
    if upstream is None:
        return None
    if not upstream["adopted"]:
        return f"{upstream['name']} is not adopted"
    oldest = min(os.stat(path).st_mtime for path in stage["output"])
    if oldest < max(os.stat(path).st_mtime for path in upstream["output"]):
        return f"an output is older than those of {upstream['name']}"
    return None


def main():
    # stages follow the options, upstream first:
    # --stage NAME [--after STAGE] [--output FILE...] [--read FILE...] [--set NAME=VALUE...]
    words = sys.argv[1:]
    first = words.index("--stage") if "--stage" in words else len(words)
    parser = argparse.ArgumentParser(description="write content stamps for the flow's stages", allow_abbrev=False)
    parser.add_argument("--dir", required=True, help="stamp folder, normally BUILD/stamps")
    parser.add_argument("--adopt", action="store_true",
                        help="date every stamp before its stage's outputs (only for a build known to match)")
    parser.add_argument("--from", dest="origin",
                        help="start from dated copies of the stamps in this folder, for a dry run")
    options = parser.parse_args(words[:first])

    stages = parse_stages(words[first:])
    if options.origin:
        shutil.rmtree(options.dir, ignore_errors=True)
        if os.path.isdir(options.origin):
            shutil.copytree(options.origin, options.dir)
    os.makedirs(options.dir, exist_ok=True)
    hashes = {}
    by_name = {}
    cache = {}
    changed = []
    adopted = []
    refused = []
    for stage in stages:
        name = stage["name"]
        if name is None or name in hashes:
            raise StampError(f"stage name missing or repeated: {name}")
        if stage["after"] is not None and stage["after"] not in hashes:
            raise StampError(f"stage {name} comes after {stage['after']}, which is not listed before it")
        upstream = hashes.get(stage["after"])

        lines = manifest(stage, upstream, cache)
        digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
        hashes[name] = digest

        stamp_path = os.path.join(options.dir, name)
        if stored_hash(stamp_path) != digest:
            temporary = stamp_path + ".new"
            with open(temporary, "w") as stamp:
                stamp.write(digest + "\n" + "\n".join(lines) + "\n")
            os.replace(temporary, stamp_path)
            changed.append(name)
        # an adopted stamp is dated one second before the oldest output, and a refused one is dated now
        by_name[name] = stage
        stage["adopted"] = False
        if options.adopt:
            reason = adoption_refusal(stage, by_name.get(stage["after"]))
            if reason is None:
                oldest = min(os.stat(path).st_mtime for path in stage["output"])
                os.utime(stamp_path, (oldest - 1, oldest - 1))
                stage["adopted"] = True
                adopted.append(name)
            else:
                os.utime(stamp_path)
                refused.append(f"{name} ({reason})")

    if changed:
        print(f"stamps changed: {' '.join(changed)}", file=sys.stderr)
    if options.adopt:
        print(f"stamps adopted: {' '.join(adopted) or 'none'}", file=sys.stderr)
        for line in refused:
            print(f"stamp left to rerun: {line}", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except (StampError, OSError) as error:
        print(f"stamp: {error}", file=sys.stderr)
        sys.exit(1)
