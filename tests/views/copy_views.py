#!/usr/bin/env python3
"""Copy of a views folder as links to its files, with some files replaced by copies of others."""

import argparse
import os
import shutil
import sys


def copy_views(views, out, replacements):
    """Link every file of views into out, except those named in replacements ({name: source}), which are copied."""
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for name in sorted(os.listdir(views)):
        path = os.path.join(views, name)
        if os.path.isfile(path) and name not in replacements:
            os.symlink(os.path.abspath(path), os.path.join(out, name))
    for name, source in replacements.items():
        shutil.copyfile(source, os.path.join(out, name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="NAME=SOURCE")
    args = parser.parse_args()
    replacements = dict(entry.split("=", 1) for entry in args.replace)
    for name, source in replacements.items():
        if not os.path.isfile(source):
            print(f"copy_views: {source} does not exist")
            return 1
    copy_views(args.views, args.out, replacements)
    print(f"copy_views: {args.out}, {', '.join(replacements) or 'nothing'} replaced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
