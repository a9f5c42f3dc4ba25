"""Reference model of the upstream tracker, partition and top."""
