"""Bit-accurate reference model of Eider-RTT."""
