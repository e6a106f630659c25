"""Content stamp of a stage's inputs: rewritten only when the sum changes, so make reruns the stage only then."""
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        print("usage: stamp.py STAMP [FILE | =TEXT]...", file=sys.stderr)
        return 2
    stamp, inputs = sys.argv[1], sys.argv[2:]
    lines = []
    for item in inputs:
        if item.startswith("="):
            lines.append(f"text {hashlib.sha256(item[1:].encode()).hexdigest()}")
            continue
        if not os.path.isfile(item):
            print(f"stamp.py: {item} is missing", file=sys.stderr)
            return 1
        digest = hashlib.sha256()
        with open(item, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {item}")
    text = "\n".join(lines) + "\n"
    old = open(stamp).read() if os.path.exists(stamp) else None
    if text != old:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
