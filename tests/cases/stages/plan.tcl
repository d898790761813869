# Outline of the dummy stage
set core {10 10 90 90}
