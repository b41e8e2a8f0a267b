#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content hash of a stage's inputs for make
# ============================================================================

import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = Path(item)
        digest.update(item.encode())
        if path.is_file():
            digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that the stamp's date moves with content
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
