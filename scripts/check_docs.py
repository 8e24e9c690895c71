"""Parse reStructuredText files with docutils and list every warning, error and missing image.

Usage: check_docs.py FILE.rst ...
Exits 1 when any file has a problem, cannot be read, or when no file is given."""
import io
import os
import re
import sys
import urllib.parse

WARNING_LEVEL = 2


def fail(path, line, message):
    print(f"FAIL check_docs: {path}:{line}: {' '.join(message.split())}")


try:
    import docutils.core
    import docutils.nodes
    import docutils.readers.standalone
except ImportError as error:
    fail("docutils", "-", f"cannot import docutils ({error})")
    sys.exit(1)


class Reader(docutils.readers.standalone.Reader):
    """The standalone reader, with every system message of the parser and the transforms kept."""

    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


# Nothing goes to stderr and nothing halts, so that every problem of a file is listed. Code blocks are not
# highlighted: the check is about structure, and it should not depend on whether Pygments is installed.
SETTINGS = {
    "report_level": 5,
    "halt_level": 5,
    "warning_stream": io.StringIO(),
    "syntax_highlight": "none",
    "input_encoding": "utf-8",
    "_disable_config": True,
}


def missing_images(path, text, document):
    """Relative image and figure paths that do not name a file beside the document."""
    folder = os.path.dirname(os.path.abspath(path))
    find = getattr(document, "findall", None) or document.traverse
    for image in find(docutils.nodes.image):
        uri = image["uri"]
        if urllib.parse.urlparse(uri).scheme:
            continue
        if os.path.isfile(os.path.join(folder, urllib.parse.unquote(uri))):
            continue

        # the parser leaves figures without a line number
        line = image.line
        if line is None:
            directive = re.compile(r"\s*\.\. (\|[^|]+\| )?(image|figure)::\s+" + re.escape(uri) + r"\s*$")
            numbers = [number for number, content in enumerate(text.splitlines(), 1) if directive.match(content)]
            line = numbers[0] if numbers else "-"
        yield line, f"image not found: {uri}"


def check(path):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        return [(path, "-", f"cannot read: {error}")]

    messages = []
    document = docutils.core.publish_doctree(text, source_path=path, reader=Reader(messages),
                                             settings_overrides=SETTINGS)

    # a short title underline is reported twice for one title
    problems = []
    for message in messages:
        if message["level"] < WARNING_LEVEL:
            continue
        description = message.children[0].astext() if message.children else message.astext()
        problem = (message.get("source") or path, message.get("line") or "-", description)
        if problem not in problems:
            problems.append(problem)
    problems.extend((path, line, description) for line, description in missing_images(path, text, document))
    return problems


def main():
    paths = sys.argv[1:]
    if not paths:
        print("check_docs: no files given")
        return 1

    count = 0
    for path in paths:
        for source, line, message in check(path):
            fail(source, line, message)
            count += 1

    print(f"check_docs: {len(paths)} files, {count} problems")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
