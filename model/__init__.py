"""Reference model of the Lujanto-DWH hopping engine."""
