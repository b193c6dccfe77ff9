"""Reference model of cpm_rx.

receiver.decode turns a burst's samples and a config.Config into output words,
framing.frame splits a sample stream into bursts, and generate writes tests/cases.
"""
