# Top settings of laypnr

# Turn off laypnr's cures of nets that neighbours throw
# laypnr buffers every net that runs beside or over a hardened tile every few microns, against a
# crosstalk that no limit of the project asks for. On the top these chains filled the spine and
# the hubs' channels and cost hundreds of picoseconds on the clamp enables. The setting is kept
# in the database, so the later steps follow it.
set_signoff_parts -noise_cures 0
