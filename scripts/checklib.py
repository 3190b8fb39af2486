import json
import os
import sys
import traceback

MISSED = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.lines = []
        self.misses = []

    def line(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [len(cell) for cell in header]
        for row in rows:
            widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
        for row in [header] + rows:
            self.line("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    def miss(self, text):
        self.misses.append(text)
        self.line("MISS " + text)

    def finish(self, status, verdict):
        self.line("%s %s" % (self.name.upper(), verdict))
        text = "\n".join(self.lines) + "\n"
        sys.stdout.write(text)
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as handle:
                handle.write(text)
        return status


def run(name, path, body):
    """Run body(report); a missed target exits 1, any failure to run exits 2."""
    report = Report(name, path)
    try:
        body(report)
    except CannotRun as error:
        report.line("cannot run: %s" % error)
        return report.finish(CANNOT_RUN, "ERROR")
    except Exception:
        report.line("cannot run: the script stopped")
        report.lines.extend(traceback.format_exc().rstrip().splitlines())
        return report.finish(CANNOT_RUN, "ERROR")
    if report.misses:
        return report.finish(MISSED, "FAIL (%d missed)" % len(report.misses))
    return report.finish(0, "PASS")


def need_file(path):
    if not path or not os.path.isfile(path):
        raise CannotRun("missing file %s" % path)
    return path


def open_text(path):
    need_file(path)
    if path.endswith(".gz"):
        import gzip
        return gzip.open(path, "rt")
    return open(path)


def design_macros(path):
    """The macro cells that a design file names, in its order."""
    with open(need_file(path)) as handle:
        try:
            design = json.load(handle)
        except json.JSONDecodeError as error:
            raise CannotRun("%s is not JSON: %s" % (path, error))
    macros = design.get("macros")
    if not macros or not all(isinstance(name, str) for name in macros):
        raise CannotRun("%s names no macros" % path)
    return macros
