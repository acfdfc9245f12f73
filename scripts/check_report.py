# Verdicts and figures of the project's own checks
import os
import subprocess
import sys


class Report:
    def __init__(self, title, path):
        self.title = title
        self.path = path
        self.failed = 0
        self.figures = []

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1
        return ok

    def figure(self, key, value):
        if isinstance(value, float):
            value = f"{value:.2f}"
        self.figures.append((key, value))

    # The figures go to the report whatever the verdict, so that a miss can
    # be read from the file as well as from the log.
    def finish(self):
        verdict = "FAIL" if self.failed else "PASS"
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as report:
                for key, value in self.figures:
                    report.write(f"{key} {value}\n")
                report.write(f"verdict {verdict}\n")
        print(f"{self.title} {verdict}")
        sys.exit(1 if self.failed else 0)


def run_guarded(report, main):
    # A check that stops on an error fails, with the error in its log.
    try:
        main(report)
    except SystemExit:
        raise
    except Exception as error:
        report.item(False, "check", f"{type(error).__name__}: {error}")
    report.finish()


def run_tool(command, log_path, timeout, cwd=None):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
