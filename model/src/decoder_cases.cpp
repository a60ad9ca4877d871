// ============================================================================
// decoder_cases.cpp
// Hand-built decoder inputs for every decoder code
// ============================================================================

#include <string>

#include "bit_writer.h"
#include "verify_model.h"

namespace verify_model {

namespace {

// Fixed block header, BFINAL then BTYPE
void header(BitWriter& w, int final_block, int type) {
  w.put(uint32_t(final_block), 1);
  w.put(uint32_t(type), 2);
}

void literals(BitWriter& w, const std::string& text) {
  for (char c : text) put_literal_length(w, uint8_t(c));
}

void end_of_block(BitWriter& w) { put_literal_length(w, 256); }

// Length symbol 257 (length 3) followed by a raw distance code and extra bits
void pair_raw(BitWriter& w, int distance_code, uint32_t extra, int extra_bits) {
  put_literal_length(w, 257);
  w.put_code(uint32_t(distance_code), 5);
  w.put(extra, extra_bits);
}

DecoderCase make(const char* name, size_t length, uint8_t code, void (*build)(BitWriter&),
                 size_t keep = 0) {
  DecoderCase c{name, {}, length, code};
  BitWriter w(c.stream);
  build(w);
  if (keep) c.stream.resize(keep);
  return c;
}

// zlib stream: header, Deflate body, padding, then the Adler-32 of the
// intended output. The edit damages the finished stream.
DecoderCase make_zlib(const char* name, size_t length, uint8_t code, const char* output,
                      void (*body)(BitWriter&), void (*edit)(Bytes&) = nullptr,
                      uint8_t cmf = kZlibCmf, uint8_t flg = kZlibFlg) {
  DecoderCase c{name, {}, length, code, Format::Zlib};
  BitWriter w(c.stream);
  w.put(cmf, 8);
  w.put(flg, 8);
  body(w);
  w.align();
  uint32_t sum = adler32(reinterpret_cast<const uint8_t*>(output), std::string(output).size());
  for (int shift = 24; shift >= 0; shift -= 8) w.put((sum >> shift) & 0xFF, 8);
  if (edit) edit(c.stream);
  return c;
}

// abc and a match of 6 at distance 3, 46 Deflate bits
void abc_repeated(BitWriter& w) {
  header(w, 1, 1);
  literals(w, "abc");
  put_match(w, 6, 3);
  end_of_block(w);
}

}  // namespace

std::vector<DecoderCase> decoder_cases() {
  std::vector<DecoderCase> cases;

  // Accepted
  cases.push_back(make("ok_literals_and_match", 9, kCodeOk, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "abc");
    put_match(w, 6, 3);
    end_of_block(w);
  }));

  // Block header
  cases.push_back(make("btype_stored", 5, kCodeBtypeStored, [](BitWriter& w) {
    header(w, 1, 0);
    w.put(0, 5);
    w.put(5, 16);
    w.put(0xFFFA, 16);
    literals(w, "hello");
  }));
  cases.push_back(make("btype_stored_not_final", 5, kCodeBtypeStored, [](BitWriter& w) {
    header(w, 0, 0);
    w.put(0, 5);
  }));
  cases.push_back(make("btype_dynamic", 5, kCodeBtypeDynamic, [](BitWriter& w) {
    header(w, 1, 2);
    w.put(0x1D, 13);
  }));
  cases.push_back(make("btype_reserved", 5, kCodeBtypeReserved, [](BitWriter& w) {
    header(w, 1, 3);
    w.put(0, 13);
  }));
  cases.push_back(make("not_final", 2, kCodeNotFinal, [](BitWriter& w) {
    header(w, 0, 1);
    literals(w, "ab");
    end_of_block(w);
  }));

  // Symbol codes
  cases.push_back(make("length_symbol_286", 4, kCodeBadLengthCode, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "a");
    put_literal_length(w, 286);
    w.put(0, 16);
  }));
  cases.push_back(make("length_symbol_287", 4, kCodeBadLengthCode, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "a");
    put_literal_length(w, 287);
    w.put(0, 16);
  }));
  cases.push_back(make("distance_code_30", 4, kCodeBadDistanceCode, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "a");
    pair_raw(w, 30, 0, 0);
    end_of_block(w);
  }));
  cases.push_back(make("distance_code_31_before_far_and_long", 2, kCodeBadDistanceCode,
                       [](BitWriter& w) {
                         header(w, 1, 1);
                         literals(w, "a");
                         pair_raw(w, 31, 0, 0);
                         end_of_block(w);
                       }));

  // Distance and length
  cases.push_back(make("distance_too_far", 4, kCodeDistanceTooFar, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "a");
    put_match(w, 3, 2);
    end_of_block(w);
  }));
  cases.push_back(make("match_first", 3, kCodeDistanceTooFar, [](BitWriter& w) {
    header(w, 1, 1);
    put_match(w, 3, 1);
    end_of_block(w);
  }));
  cases.push_back(make("distance_too_far_before_long", 2, kCodeDistanceTooFar, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "a");
    put_match(w, 10, 2);
    end_of_block(w);
  }));
  cases.push_back(make("literal_past_end", 1, kCodeOutputLong, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "ab");
    end_of_block(w);
  }));
  cases.push_back(make("match_past_end", 3, kCodeOutputLong, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "a");
    put_match(w, 3, 1);
    end_of_block(w);
  }));
  cases.push_back(make("output_short", 5, kCodeOutputShort, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "a");
    end_of_block(w);
  }));

  // Truncation: 3 + 8 + 7 bits need 3 bytes
  cases.push_back(make("empty_stream", 1, kCodeTruncated, [](BitWriter& w) {
    header(w, 1, 1);
  }, 0));
  cases.back().stream.clear();
  cases.push_back(make("end_of_block_cut", 1, kCodeTruncated, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "a");
    end_of_block(w);
  }, 2));
  cases.push_back(make("literal_cut", 3, kCodeTruncated, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "abc");
    end_of_block(w);
  }, 3));

  // 3 + 9 + 9 + 7 bits leave 4 of the 5 distance code bits in a 4-byte stream
  cases.push_back(make("distance_code_cut", 10, kCodeTruncated, [](BitWriter& w) {
    header(w, 1, 1);
    put_literal_length(w, 200);
    put_literal_length(w, 201);
    put_match(w, 3, 2);
    end_of_block(w);
  }, 4));

  // 3 + 8 + 7 + 5 bits then 10 distance extra bits end at bit 33, past a 4-byte stream,
  // and the distance would also be too far.
  cases.push_back(make("distance_extra_cut_before_far", 8, kCodeTruncated, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "a");
    pair_raw(w, 22, 0, 10);
    end_of_block(w);
  }, 4));

  // Padding and length of the stream
  cases.push_back(make("padding_not_zero", 1, kCodeTrailingData, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "a");
    end_of_block(w);
    w.put(1, 1);
  }));
  cases.push_back(make("byte_after_end", 1, kCodeTrailingData, [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "a");
    end_of_block(w);
    w.put(0, 6);
    w.put(0, 8);
  }));
  return cases;
}

std::vector<DecoderCase> zlib_decoder_cases() {
  std::vector<DecoderCase> cases;

  // Accepted
  cases.push_back(make_zlib("zlib_ok", 9, kCodeOk, "abcabcabc", abc_repeated));

  // Too short for the header or the Deflate header
  cases.push_back(make_zlib("zlib_empty", 9, kCodeTruncated, "", abc_repeated, [](Bytes& s) { s.clear(); }));
  cases.push_back(make_zlib("zlib_one_byte", 9, kCodeTruncated, "", abc_repeated, [](Bytes& s) { s.resize(1); }));
  cases.push_back(make_zlib("zlib_header_alone", 9, kCodeTruncated, "", abc_repeated,
                            [](Bytes& s) { s.resize(2); }));

  // Each header byte wrong, FCHECK first, then FDICT, then the value
  cases.push_back(make_zlib("zlib_cmf_fails_fcheck", 9, kCodeZlibCheck, "abcabcabc", abc_repeated, nullptr, 0x79));
  cases.push_back(make_zlib("zlib_flg_fails_fcheck", 9, kCodeZlibCheck, "abcabcabc", abc_repeated, nullptr,
                            kZlibCmf, 0x02));
  cases.push_back(make_zlib("zlib_dictionary_fails_fcheck", 9, kCodeZlibCheck, "abcabcabc", abc_repeated,
                            nullptr, kZlibCmf, 0x21));
  cases.push_back(make_zlib("zlib_dictionary", 9, kCodeZlibDictionary, "abcabcabc", abc_repeated, nullptr,
                            kZlibCmf, 0x20));
  cases.push_back(make_zlib("zlib_window_16k", 9, kCodeZlibHeader, "abcabcabc", abc_repeated, nullptr, 0x68, 0x05));
  cases.push_back(make_zlib("zlib_window_64k", 9, kCodeZlibHeader, "abcabcabc", abc_repeated, nullptr, 0x88, 0x1C));
  cases.push_back(make_zlib("zlib_method_15", 9, kCodeZlibHeader, "abcabcabc", abc_repeated, nullptr, 0x7F, 0x07));
  cases.push_back(make_zlib("zlib_level_default", 9, kCodeZlibHeader, "abcabcabc", abc_repeated, nullptr,
                            kZlibCmf, 0x9C));

  // Deflate checks after a good header
  cases.push_back(make_zlib("zlib_btype_dynamic", 9, kCodeBtypeDynamic, "abcabcabc", [](BitWriter& w) {
    header(w, 1, 2);
    w.put(0x1D, 13);
  }));
  cases.push_back(make_zlib("zlib_distance_too_far_bad_trailer", 9, kCodeDistanceTooFar, "wrong", [](BitWriter& w) {
    header(w, 1, 1);
    literals(w, "abc");
    put_match(w, 6, 4);
    end_of_block(w);
  }));
  cases.push_back(make_zlib("zlib_output_long_bad_trailer", 8, kCodeOutputLong, "wrong", abc_repeated));
  cases.push_back(make_zlib("zlib_output_short_bad_trailer", 10, kCodeOutputShort, "wrong", abc_repeated));

  // Trailer
  cases.push_back(make_zlib("zlib_trailer_short", 9, kCodeTruncated, "abcabcabc", abc_repeated,
                            [](Bytes& s) { s.pop_back(); }));
  cases.push_back(make_zlib("zlib_no_trailer", 9, kCodeTruncated, "abcabcabc", abc_repeated,
                            [](Bytes& s) { s.resize(s.size() - 4); }));
  cases.push_back(make_zlib("zlib_trailer_short_before_output_short", 10, kCodeTruncated, "abcabcabc",
                            abc_repeated, [](Bytes& s) { s.pop_back(); }));
  cases.push_back(make_zlib("zlib_byte_after_trailer", 9, kCodeTrailingData, "abcabcabc", abc_repeated,
                            [](Bytes& s) { s.push_back(0); }));
  cases.push_back(make_zlib("zlib_padding_not_zero", 9, kCodeTrailingData, "abcabcabc", [](BitWriter& w) {
    abc_repeated(w);
    w.put(0, 1);
    w.put(1, 1);
  }));
  cases.push_back(make_zlib("zlib_adler", 9, kCodeAdler, "abcabcabc", abc_repeated,
                            [](Bytes& s) { s.back() ^= 0x10; }));
  cases.push_back(make_zlib("zlib_adler_high_byte", 9, kCodeAdler, "abcabcabc", abc_repeated,
                            [](Bytes& s) { s[s.size() - 4] ^= 0x80; }));
  return cases;
}

}  // namespace verify_model
