#!/usr/bin/env python3
# ============================================================================
# stamp.py — content hash of a flow stage's inputs
# ============================================================================

import hashlib
import pathlib
import sys

USAGE = "usage: stamp.py check|write STAMP [--text STRING]... -- FILE..."


def digest(texts, files):
    hasher = hashlib.sha256()
    for text in texts:
        hasher.update(b"text\0" + text.encode() + b"\0")
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp.py: input missing: {name}")
        hasher.update(b"file\0" + name.encode() + b"\0")
        hasher.update(hashlib.sha256(path.read_bytes()).digest())
    return hasher.hexdigest()


def self_test():
    import tempfile
    with tempfile.TemporaryDirectory() as folder:
        source = pathlib.Path(folder) / "input.sv"
        stamp = str(pathlib.Path(folder) / "stage.stamp")
        source.write_text("module a; endmodule\n")
        main(["write", stamp, "--", str(source)])
        fresh = main(["check", stamp, "--", str(source)]) == 0
        source.touch()
        touched = main(["check", stamp, "--", str(source)]) == 0
        source.write_text("module b; endmodule\n")
        edited = main(["check", stamp, "--", str(source)]) == 0
        other_text = main(["check", stamp, "--text", "1", "--", str(source)]) == 0
    results = [("unchanged inputs kept", fresh), ("new date only kept", touched),
               ("edited input rerun", not edited), ("changed option rerun", not other_text)]
    for label, ok in results:
        print(f"self-test {'ok' if ok else 'FAILED'}: {label}")
    return 0 if all(ok for _, ok in results) else 1


def main(argv):
    if argv == ["--self-test"]:
        return self_test()
    if len(argv) < 3 or argv[0] not in ("check", "write") or "--" not in argv:
        raise SystemExit(USAGE)
    mode, stamp = argv[0], pathlib.Path(argv[1])
    split = argv.index("--")
    options, files = argv[2:split], argv[split + 1:]
    texts = [options[i + 1] for i, option in enumerate(options) if option == "--text"]
    value = digest(texts, files)
    if mode == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n")
        return 0
    # check: 0 when the stage is up to date
    return 0 if stamp.is_file() and stamp.read_text().strip() == value else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
