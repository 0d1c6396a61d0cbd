import subprocess

TIMEOUT = 120


def run_seeds(binary, seeds, folder, summary_prefix, label=""):
    """Runs a built unit bench once per seed and returns its failing lines and summaries."""
    logs = []
    failures = []
    summaries = []
    for seed in seeds:
        name = f"{label}seed {seed}"
        try:
            result = subprocess.run([str(binary), f"+seed={seed}"], capture_output=True, text=True, cwd=folder,
                                    timeout=TIMEOUT)
            log = result.stdout + result.stderr
            if result.returncode != 0:
                failures.append(f"{name}: exit {result.returncode}")
        except subprocess.TimeoutExpired:
            log = f"{name}: the bench ran past {TIMEOUT} s\n"
            failures.append(log.strip())
        logs.append(log)
        print(log, end="")
        lines = log.splitlines()
        failures += [f"{name}: {line}" for line in lines if line.startswith(("FAIL", "ERROR", "%Error"))]
        summary = [line[len(summary_prefix):] for line in lines if line.startswith(summary_prefix)]
        if summary:
            summaries.append((seed, summary[0]))
        else:
            failures.append(f"{name}: no summary line")
    (folder / "run.log").write_text("".join(logs))
    return failures, summaries
