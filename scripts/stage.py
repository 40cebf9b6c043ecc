#!/usr/bin/env python3
import hashlib
import json
import os
import subprocess
import sys

USAGE = "usage: stage.py NAME [--log FILE] --in FILE... [--out FILE...] -- COMMAND..."

# the stamp records the hash of the command and the inputs, and of each output that the run left
STAMPS = os.path.join("build", "stamps")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse(words):
    if "--" not in words or not words or words[0].startswith("--"):
        raise SystemExit(USAGE)
    split = words.index("--")
    options, command = words[1:split], words[split + 1:]
    if not command:
        raise SystemExit("stage %s: no command after --" % words[0])
    lists = {"--in": [], "--out": [], "--log": []}
    current = None
    for word in options:
        if word in lists:
            current = lists[word]
        elif current is None:
            raise SystemExit("stage %s: %s stands before --in, --out or --log" % (words[0], word))
        else:
            current.append(word)
    if len(lists["--log"]) > 1:
        raise SystemExit("stage %s: one log file at most" % words[0])
    log = lists["--log"][0] if lists["--log"] else None
    return words[0], lists["--in"], lists["--out"], log, command


def inputs_hash(inputs, command):
    digest = hashlib.sha256()
    digest.update(json.dumps(command).encode())
    for path in inputs:
        if not os.path.isfile(path):
            raise SystemExit("stage: input %s is missing" % path)
        digest.update(("\n%s %s" % (path, file_hash(path))).encode())
    return digest.hexdigest()


def outputs_hash(outputs):
    return {path: file_hash(path) for path in outputs if os.path.isfile(path)}


def main(words):
    name, inputs, outputs, log, command = parse(words)
    stamp = os.path.join(STAMPS, name + ".sha256")
    state = {"inputs": inputs_hash(inputs, command)}

    if os.path.isfile(stamp):
        with open(stamp) as handle:
            recorded = json.load(handle)
        now = outputs_hash(outputs)
        if recorded.get("inputs") == state["inputs"] and recorded.get("outputs") == now and len(now) == len(outputs):
            print("stage %s: inputs unchanged, kept" % name)
            return 0
        os.remove(stamp)

    print("stage %s: running" % name, flush=True)
    if log:
        os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
        with open(log, "w") as handle:
            code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    else:
        code = subprocess.call(command)
    if code != 0:
        print("stage %s: command ended with %d%s" % (name, code, ", see " + log if log else ""))
        return code if code > 0 else 1

    missing = [path for path in outputs if not os.path.isfile(path)]
    if missing:
        print("stage %s: the command left no %s" % (name, ", ".join(missing)))
        return 1

    state["outputs"] = outputs_hash(outputs)
    os.makedirs(STAMPS, exist_ok=True)
    with open(stamp, "w") as handle:
        json.dump(state, handle, indent=1)
    print("stage %s: done" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
