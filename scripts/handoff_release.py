# Release facts for the hand-off documents

import hashlib
import subprocess
import textwrap
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout():
    """Return the commit of the checkout and the files that differ from it or are not yet in it."""
    def git(*words):
        result = subprocess.run(["git", *words], capture_output=True, text=True, timeout=60)
        if result.returncode != 0:
            raise ValueError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line]
    return commit, changed


def paragraph(text):
    """Return the lines of one paragraph, wrapped, and the blank line after it."""
    return textwrap.wrap(text, 100, break_long_words=False, break_on_hyphens=False) + [""]


def table(header, rows, title=None, widths=None):
    """Return the lines of a list-table."""
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")
    return lines


def layout_section(routed, commit, changed, read):
    """Return the lines that name the routed block and the checkout."""
    lines = ["Layout", "------", ""]
    lines += paragraph(
        f"The routed block is the final stage in ``{Path(routed[0]).parent}``. The checkout was at commit "
        f"``{commit[:12]}``"
        + (f", with {len(changed)} files changed or added and not yet committed: "
           + ", ".join(f"``{name}``" for name in changed) + "." if changed else ", with no file changed."))
    rows = [[f"``{Path(path).name}``", "yes" if Path(path).name in read else "no", f"``{sha256(path)}``"]
            for path in routed]
    lines += table(["file", "read for this report", "SHA-256"], rows, widths=[20, 15, 65])
    return lines


def validate(text, name):
    """Parse the document and raise on any warning or error."""
    try:
        import docutils.core
        import docutils.utils
    except ImportError as error:
        raise ValueError(f"{name}: docutils is needed to check the document: {error}")
    try:
        docutils.core.publish_doctree(text, settings_overrides={"halt_level": 2, "report_level": 2,
                                                                "warning_stream": False})
    except docutils.utils.SystemMessage as error:
        raise ValueError(f"{name}: the document does not parse: {error}")
