# Layout tool settings of an extraction outside the ECO stage (the clock
# check): the extraction engine of release e6c046fa, as the ECO stage uses
set_extraction_version e6c046fa
