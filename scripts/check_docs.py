#!/usr/bin/env python3
"""Render the project's reference documents with docutils and fail on any warning."""
import pathlib
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    sys.exit("check_docs: docutils is not installed")

DOCUMENTS = [
    "doc/specification.rst",
    "doc/interface.rst",
    "doc/design_review.rst",
    "doc/test_plan.rst",
    "doc/model.rst",
]


def main():
    out_dir = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/docs")
    out_dir.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name in DOCUMENTS:
        source = pathlib.Path(name)
        if not source.exists():
            print(f"check_docs: missing {name}")
            failed += 1
            continue
        target = out_dir / (source.stem + ".html")
        try:
            docutils.core.publish_file(
                source_path=str(source),
                destination_path=str(target),
                writer_name="html",
                settings_overrides={"halt_level": 2, "report_level": 2, "warning_stream": sys.stdout},
            )
            print(f"check_docs: {name} rendered")
        except docutils.utils.SystemMessage as message:
            print(f"check_docs: {name}: {message}")
            failed += 1
    print(f"{len(DOCUMENTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
