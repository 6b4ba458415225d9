# laypnr buffers resets and block inputs against crosstalk from their neighbours, which no limit
# of this block asks for, so that cure is turned off. The database keeps the setting for later steps.
set_signoff_parts -noise_cures 0
