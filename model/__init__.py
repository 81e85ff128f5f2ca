"""Bit-accurate reference model of the Grackle-DPD adapter."""
