#!/usr/bin/env python3
"""Render every document with docutils and fail on any warning."""

import glob
import sys

import docutils.core
import docutils.utils


def main():
    paths = sys.argv[1:] or sorted(glob.glob("doc/*.rst"))
    if not paths:
        print("docs_check: no documents found")
        return 1
    failed = 0
    for path in paths:
        try:
            docutils.core.publish_string(open(path).read(), source_path=path, writer_name="null",
                                         settings_overrides={"halt_level": 2, "report_level": 2})
        except docutils.utils.SystemMessage as message:
            print("docs_check: %s" % message)
            failed += 1
    print("docs_check: %d documents, %d with warnings" % (len(paths), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
