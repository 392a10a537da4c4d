#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import textwrap

LIST_NAME = "contents.txt"


def git(*words):
    # No optional locks, so that listing never rewrites the index
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True, env=environment).stdout


def commit():
    head = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if changed:
        return f"{head} (work tree dirty: {len(changed)} files changed or untracked)"
    return head


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List of a hand-off folder with checksums and the commit that built it")
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("files", nargs="+", help="every file that the folder must hold")
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    try:
        names = sorted(args.files)
        present = set(os.listdir(args.folder)) - {LIST_NAME}
        missing = sorted(set(names) - present)
        if missing:
            raise ValueError(f"{args.folder} lacks {', '.join(missing)}")
        # A file left from an earlier hand-off would go out unlisted
        stale = sorted(present - set(names))
        if stale:
            raise ValueError(f"{args.folder} holds files that the hand-off does not build: {', '.join(stale)}")
        built_from = commit()
        rows = [(name, os.path.getsize(os.path.join(args.folder, name)), sha256(os.path.join(args.folder, name)))
                for name in names]
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"hand-off list: {error}", file=sys.stderr)
        return 1

    width = max(len(name) for name, _, _ in rows)
    lines = [f"# Hand-off views of {args.level}, listed by scripts/handoff_list.py", "",
             f"commit  {built_from}", "",
             f"{'file':<{width}}  {'bytes':>11}  sha256"]
    lines += [f"{name:<{width}}  {size:>11}  {digest}" for name, size, digest in rows]
    if args.note:
        lines += ["", "Notes"]
        for note in args.note:
            lines += textwrap.wrap(note, 76, initial_indent="- ", subsequent_indent="  ")

    temporary = os.path.join(args.folder, LIST_NAME + ".new")
    with open(temporary, "w") as listing:
        listing.write("\n".join(lines) + "\n")
    os.replace(temporary, os.path.join(args.folder, LIST_NAME))
    print(f"hand-off list: {args.level}, {len(rows)} files, commit {built_from}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
